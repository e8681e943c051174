// New map word of each closing cell, the write queue and the words owed to the stream.
module map_update #(
  parameter int UPDATE_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [15:0] cfg_alpha_slow,
  input  logic [15:0] cfg_alpha_fast,
  input  logic        total_valid,       // stage 5, a cell closes
  input  logic [23:0] total_sum,
  input  logic [31:0] total_square,
  input  logic [16:0] total_reciprocal,  // (65536 + n/2) / n
  input  logic [8:0]  total_column,
  input  logic [8:0]  total_position,
  input  logic [3:0]  total_row,
  input  logic        total_hit,         // stage 6
  input  logic        close_old_valid,   // stage 6
  input  logic [95:0] old_word,          // stage 7
  input  logic        north,             // stage 2
  input  logic        fill_request,      // stage 2
  input  logic [11:0] fill_rows,
  input  logic [3:0]  fill_row,
  input  logic [8:0]  fill_offset,
  input  logic [2:0]  input_flags,       // {sweep_short, scan_short, scan_long}
  input  logic [1:0]  prefetch_flags,    // {mrd_late, mrd_discarded}
  output logic        mwr_valid,
  input  logic        mwr_ready,
  output logic [95:0] mwr_data,
  output logic [6:0]  map_flags
);

  // With one engine the fast hypothesis issues a cycle after the slow one,
  // so the word enters the queue a cycle later.
  localparam int PUSH_STAGE = (UPDATE_ENGINES == 1) ? 13 : 12;

  // TOKENS
  // A closing cell and the north crossing each move one stage per cycle.
  // Bit k is high in cycle k after the beat at the pins.
  logic [13:6] cell_stage;
  logic [13:5] cell_valid;
  logic [13:3] scan_valid;

  assign cell_valid = {cell_stage, total_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_stage <= '0;
      scan_valid <= '0;
    end else begin
      cell_stage <= cell_valid[12:5];
      scan_valid <= {scan_valid[12:3], north};
    end
  end

  // FILL OF A SHORT SCAN
  logic        fill_pending;
  logic [11:0] fill_rows_held;
  logic [3:0]  fill_row_held;
  logic [8:0]  fill_offset_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pending     <= 1'b0;
      fill_rows_held   <= 12'd0;
      fill_row_held    <= 4'd0;
      fill_offset_held <= 9'd0;
    end else if (fill_request) begin
      fill_pending     <= 1'b1;
      fill_rows_held   <= fill_rows;
      fill_row_held    <= fill_row;
      fill_offset_held <= fill_offset;
    end else if (scan_valid[PUSH_STAGE]) begin
      fill_pending     <= 1'b0;
    end
  end

  // FACTORS OF THE SCAN
  // Taken when the north token passes the queue entry, behind every cell of
  // the previous scan and long before the first cell of the new one.
  logic [15:0] alpha_slow;
  logic [15:0] alpha_fast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_slow <= 16'd0;
      alpha_fast <= 16'd0;
    end else if (scan_valid[PUSH_STAGE]) begin
      alpha_slow <= cfg_alpha_slow;
      alpha_fast <= cfg_alpha_fast;
    end
  end

  // COMMON CLOCK GATE
  logic common_busy;
  logic common_clk;

  assign common_busy = |cell_valid[12:5];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (common_busy),
    .test_enable (test_enable),
    .gated_clk   (common_clk)
  );

  // MEAN AND MEAN SQUARE OF THE ROW
  // mu = min((S rn + 2^17) >> 18, 2^18 - 1), nu = min((Q rn + 2^22) >> 23, 2^21 - 1)
  logic [40:0] mean_product;
  logic [48:0] square_product;
  logic [17:0] mean_now;
  logic [20:0] square_now;

  pipelined_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (17),
    .STAGES  (3),
    .ADDEND  (64'd131072)
  ) u_mean_product (
    .clk     (common_clk),
    .a       (total_sum),
    .b       (total_reciprocal),
    .addend  ('0),
    .product (mean_product)
  );

  pipelined_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (17),
    .STAGES  (3),
    .ADDEND  (64'd4194304)
  ) u_square_product (
    .clk     (common_clk),
    .a       (total_square),
    .b       (total_reciprocal),
    .addend  ('0),
    .product (square_product)
  );

  assign mean_now   = (|mean_product[40:36]) ? 18'h3FFFF : mean_product[35:18];
  assign square_now = (|square_product[48:44]) ? 21'h1FFFFF : square_product[43:23];

  // CELL OF THE WORD
  // Every value below is loaded once per cell and read within eight cycles,
  // before the next cell can reach the same stage.
  logic [8:0]  cell_column;
  logic [8:0]  cell_position;
  logic [8:0]  cell_base;         // column of position 0
  logic [3:0]  cell_row;
  logic        cell_hit;
  logic        cell_old_valid;
  logic [95:0] cell_old;
  logic [17:0] cell_mean_now;
  logic [20:0] cell_square_now;

  always_ff @(posedge common_clk) begin
    if (cell_valid[5]) begin
      cell_column   <= total_column;
      cell_position <= total_position;
      cell_base     <= total_column - total_position;
      cell_row      <= total_row;
    end
    if (cell_valid[6]) begin
      cell_hit       <= total_hit;
      cell_old_valid <= close_old_valid;
    end
    if (cell_valid[7]) begin
      cell_old <= old_word;
    end
    if (cell_valid[8]) begin
      cell_mean_now   <= mean_now;
      cell_square_now <= square_now;
    end
  end

  // HYPOTHESES
  logic [17:0] slow_mean;
  logic [20:0] slow_square;
  logic [17:0] fast_mean;
  logic [20:0] fast_square;

  generate
    if (UPDATE_ENGINES == 1) begin : g_one_engine
      logic        fast_turn;
      logic [17:0] engine_mean;
      logic [20:0] engine_square;
      logic [17:0] slow_mean_held;
      logic [20:0] slow_square_held;

      assign fast_turn = cell_valid[9];

      update_engine u_engine (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (cell_valid[8] | cell_valid[9]),
        .mean_now    (fast_turn ? cell_mean_now : mean_now),
        .square_now  (fast_turn ? cell_square_now : square_now),
        .mean_old    (fast_turn ? cell_old[74:57] : cell_old[35:18]),
        .square_old  (fast_turn ? cell_old[95:75] : cell_old[56:36]),
        .alpha       (fast_turn ? alpha_fast : alpha_slow),
        .mean        (engine_mean),
        .square      (engine_square)
      );

      always_ff @(posedge common_clk) begin
        if (cell_valid[12]) begin
          slow_mean_held   <= engine_mean;
          slow_square_held <= engine_square;
        end
      end

      assign slow_mean   = slow_mean_held;
      assign slow_square = slow_square_held;
      assign fast_mean   = engine_mean;
      assign fast_square = engine_square;
    end else begin : g_two_engines
      update_engine u_slow_engine (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (cell_valid[8]),
        .mean_now    (mean_now),
        .square_now  (square_now),
        .mean_old    (cell_old[35:18]),
        .square_old  (cell_old[56:36]),
        .alpha       (alpha_slow),
        .mean        (slow_mean),
        .square      (slow_square)
      );

      update_engine u_fast_engine (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (cell_valid[8]),
        .mean_now    (mean_now),
        .square_now  (square_now),
        .mean_old    (cell_old[74:57]),
        .square_old  (cell_old[95:75]),
        .alpha       (alpha_fast),
        .mean        (fast_mean),
        .square      (fast_square)
      );
    end
  endgenerate

  // WORD ASSEMBLY
  logic        use_old;
  logic [3:0]  hits;
  logic        frozen;
  logic [95:0] closing_word;

  assign use_old = cell_old_valid & cell_old[13];
  assign hits    = {cell_old[16:14], cell_hit};
  assign frozen  = hits != 4'd0;

  always_comb begin
    closing_word        = '0;
    closing_word[8:0]   = cell_column;
    closing_word[12:9]  = cell_row;
    closing_word[13]    = 1'b1;
    if (!use_old) begin
      closing_word[35:18] = cell_mean_now;
      closing_word[56:36] = cell_square_now;
      closing_word[74:57] = cell_mean_now;
      closing_word[95:75] = cell_square_now;
    end else if (frozen) begin
      closing_word[17:14] = hits;
      closing_word[95:18] = cell_old[95:18];
    end else begin
      closing_word[17:14] = hits;
      closing_word[35:18] = slow_mean;
      closing_word[56:36] = slow_square;
      closing_word[74:57] = fast_mean;
      closing_word[95:75] = fast_square;
    end
  end

  // OWED WORDS
  // Segments of consecutive cells written later as uninitialized words: cells
  // that found the queue full or owed words ahead of them. A segment holds its
  // row, the column of position 0, the next position and the number of words left.
  localparam int SEGMENTS = 4;

  logic [3:0]          segment_row [SEGMENTS];
  logic [8:0]          segment_base [SEGMENTS];
  logic [8:0]          segment_next [SEGMENTS];
  logic [20:0]         segment_count [SEGMENTS];
  logic [SEGMENTS-1:0] segment_last;      // one word left
  logic [20:0]         head_count;
  logic [20:0]         head_down;
  logic [20:0]         tail_count;
  logic [20:0]         tail_up;
  logic [1:0]          read_pointer;
  logic [1:0]          write_pointer;
  logic [1:0]          tail;              // write_pointer minus one
  logic [2:0]          segments_used;
  logic [9:0]          tail_end;          // next position plus count of the last segment
  logic [9:0]          owed;

  // The fill (the rows of a short scan) is a segment of its own, behind the
  // segments queued at the north token. One word falls due per cycle from the
  // token, and a due word not yet sent counts as owed. A fill that starts while
  // the previous one still has words left is lost.
  logic        fill_active;
  logic        fill_due;                  // a word falls due this cycle
  logic [20:0] fill_left;
  logic [20:0] fill_not_due;
  logic [2:0]  fill_ahead;                // segments queued ahead of the fill
  logic        fill_at_head;              // active, none ahead
  logic [3:0]  fill_head_row;
  logic [8:0]  fill_head_position;
  logic [8:0]  fill_base;

  logic        closing;
  logic        queue_space;
  logic        owed_pending;
  logic        send_closing;
  logic        send_owed;
  logic        send_fill;
  logic        join_owed;
  logic        fill_start;
  logic        fill_load;
  logic        fill_refused;
  logic        fill_lost;
  logic        fill_owes;
  logic [95:0] owed_word;
  logic        head_done;
  logic [8:0]  join_base;
  logic        tail_extends;
  logic        segment_room;
  logic        owed_room;
  logic        join_kept;
  logic        join_lost;
  logic        push_segment;
  logic [2:0]  segments_next;

  assign closing      = cell_valid[PUSH_STAGE];
  assign fill_start   = scan_valid[PUSH_STAGE] & fill_pending & (fill_rows_held != 12'd0);
  assign fill_load    = fill_start & ~fill_active;
  assign fill_refused = fill_start & fill_active;
  assign owed_pending = segments_used != 3'd0;
  assign send_closing = closing & ~owed_pending & ~fill_active & queue_space;
  assign send_owed    = owed_pending & ~fill_at_head & queue_space;
  assign send_fill    = fill_at_head & queue_space;
  assign join_owed    = closing & ~send_closing;
  assign head_done    = send_owed & segment_last[read_pointer];
  assign join_base    = cell_base;

  // A due fill word finds room when a word leaves in the same cycle. Because the
  // fill falls due at the rate the queue drains, it would otherwise be lost for
  // as long as earlier owed words are sent. A lost fill word is taken from the
  // head of the fill, so the fill stays one range and the due word is owed.
  assign fill_lost = fill_due & (owed == 10'd1023) & ~send_owed & ~send_fill;
  assign fill_owes = fill_due & ~fill_lost;

  // Sending from the head leaves next plus count unchanged, so the last
  // segment can be extended in the same cycle unless it is the head and ends.
  // A segment queued ahead of the fill is never extended.
  assign tail_extends = owed_pending & (segment_row[tail] == cell_row)
                      & (segment_base[tail] == join_base) & (tail_end == {1'b0, cell_position})
                      & ~(head_done & (segments_used == 3'd1))
                      & ~(fill_active & (fill_ahead == segments_used));
  assign segment_room = segments_used != 3'(SEGMENTS);
  // A fill word that falls due in the same cycle is owed first
  assign owed_room    = (owed != 10'd1023) & ~(fill_due & (owed == 10'd1022));
  assign join_kept    = join_owed & owed_room & (tail_extends | segment_room);
  assign join_lost    = join_owed & ~join_kept;
  assign push_segment = join_kept & ~tail_extends;
  assign segments_next = segments_used + {2'd0, push_segment} - {2'd0, head_done};

  always_comb begin
    owed_word = '0;
    if (fill_at_head) begin
      owed_word[8:0]  = fill_head_position + fill_base;
      owed_word[12:9] = fill_head_row;
    end else begin
      owed_word[8:0]  = segment_next[read_pointer] + segment_base[read_pointer];
      owed_word[12:9] = segment_row[read_pointer];
    end
  end

  // The head count is stepped down and the tail count up ahead of the join
  // decision, which then only selects. Both steps are written bit by bit, so
  // that synthesis does not share one adder behind the decision.
  assign head_count = segment_count[read_pointer];
  assign tail_count = segment_count[tail];

  always_comb begin
    logic [6:0] head_zero;
    logic [6:0] tail_ones;
    logic       borrow;
    logic       carry;
    for (int j = 0; j < 7; j++) begin
      head_zero[j] = ~|head_count[j * 3 +: 3];
      tail_ones[j] = &tail_count[j * 3 +: 3];
    end
    // Borrow and carry looked ahead in groups of three bits
    for (int k = 0; k < 21; k++) begin
      borrow = 1'b1;
      carry  = 1'b1;
      for (int j = 0; j < 7; j++) begin
        if (j < k / 3) begin
          borrow = borrow & head_zero[j];
          carry  = carry & tail_ones[j];
        end
      end
      for (int b = 0; b < 21; b++) begin
        if ((b / 3 == k / 3) && (b < k)) begin
          borrow = borrow & ~head_count[b];
          carry  = carry & tail_count[b];
        end
      end
      head_down[k] = head_count[k] ^ borrow;
      tail_up[k]   = tail_count[k] ^ carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_last  <= '0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      tail          <= 2'd3;
      segments_used <= 3'd0;
      tail_end      <= 10'd0;
      owed          <= 10'd0;
      for (int i = 0; i < SEGMENTS; i++) begin
        segment_row[i]   <= 4'd0;
        segment_base[i]  <= 9'd0;
        segment_next[i]  <= 9'd0;
        segment_count[i] <= 21'd0;
      end
    end else begin
      for (int i = 0; i < SEGMENTS; i++) begin
        if (push_segment & (write_pointer == 2'(i))) begin
          segment_row[i]   <= cell_row;
          segment_base[i]  <= join_base;
          segment_next[i]  <= cell_position;
          segment_count[i] <= 21'd1;
          segment_last[i]  <= 1'b1;
        end else begin
          if (send_owed & (read_pointer == 2'(i))) begin
            segment_next[i] <= segment_next[i] + 9'd1;
            if (segment_next[i] == 9'd511) begin
              segment_row[i] <= segment_row[i] + 4'd1;
            end
          end
          if (send_owed & (read_pointer == 2'(i)) & ~(join_kept & tail_extends & (tail == 2'(i)))) begin
            segment_count[i] <= head_down;
            segment_last[i]  <= head_count == 21'd2;
          end else if (~(send_owed & (read_pointer == 2'(i))) & join_kept & tail_extends & (tail == 2'(i))) begin
            segment_count[i] <= tail_up;
            segment_last[i]  <= tail_count == 21'd0;
          end
        end
      end
      if (head_done) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push_segment) begin
        write_pointer <= write_pointer + 2'd1;
        tail          <= write_pointer;
      end
      segments_used <= segments_next;
      if (join_kept) begin
        tail_end <= {1'b0, cell_position} + 10'd1;
      end
      owed <= owed + {9'd0, join_kept} + {9'd0, fill_owes} - {9'd0, send_owed | send_fill};
    end
  end

  // Fill segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active        <= 1'b0;
      fill_due           <= 1'b0;
      fill_left          <= 21'd0;
      fill_not_due       <= 21'd0;
      fill_ahead         <= 3'd0;
      fill_at_head       <= 1'b0;
      fill_head_row      <= 4'd0;
      fill_head_position <= 9'd0;
      fill_base          <= 9'd0;
    end else if (fill_load) begin
      fill_active        <= 1'b1;
      fill_due           <= 1'b1;
      fill_left          <= {fill_rows_held, 9'd0};
      fill_not_due       <= {fill_rows_held, 9'd0};
      fill_ahead         <= segments_next;
      fill_at_head       <= ~push_segment & (segments_used == {2'd0, head_done});
      fill_head_row      <= fill_row_held;
      fill_head_position <= 9'd0;
      fill_base          <= fill_offset_held;
    end else begin
      if (send_fill | fill_lost) begin
        fill_left          <= fill_left - 21'd1;
        fill_head_position <= fill_head_position + 9'd1;
        if (fill_head_position == 9'd511) begin
          fill_head_row <= fill_head_row + 4'd1;
        end
        if (fill_left == 21'd1) begin
          fill_active  <= 1'b0;
          fill_at_head <= 1'b0;
        end
      end
      if (fill_due) begin
        fill_not_due <= fill_not_due - 21'd1;
        if (fill_not_due == 21'd1) begin
          fill_due <= 1'b0;
        end
      end
      if (head_done & (fill_ahead != 3'd0)) begin
        fill_ahead <= fill_ahead - 3'd1;
        if (fill_ahead == 3'd1) begin
          fill_at_head <= fill_active;
        end
      end
    end
  end

  // WRITE QUEUE
  // Four words, the first of them on mwr_*. A word finds the queue full when
  // it held four words at the start of the cycle.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0] queue_valid;
  logic [95:0]      queue_word [DEPTH];
  logic             pop;
  logic             push;
  logic [95:0]      push_word;
  logic [DEPTH-1:0] shifted_valid;
  logic [95:0]      shifted_word [DEPTH];
  logic [DEPTH-1:0] push_here;

  assign queue_space = ~queue_valid[DEPTH - 1];
  assign pop         = queue_valid[0] & mwr_ready;
  // The OR of the three sends, written flat to keep the shift select short. An
  // active fill always sends, from its own segment or from one queued ahead.
  assign push        = queue_space & (closing | owed_pending | fill_active);
  assign push_word   = (owed_pending | fill_active) ? owed_word : closing_word;
  assign mwr_valid   = queue_valid[0];
  assign mwr_data    = queue_word[0];

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_valid[i] = pop ? queue_valid[i + 1] : queue_valid[i];
      shifted_word[i]  = pop ? queue_word[i + 1] : queue_word[i];
    end
    shifted_valid[DEPTH - 1] = pop ? 1'b0 : queue_valid[DEPTH - 1];
    shifted_word[DEPTH - 1]  = queue_word[DEPTH - 1];
    push_here[0] = push & ~shifted_valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      push_here[i] = push & ~shifted_valid[i] & shifted_valid[i - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_word[i] <= push_here[i] ? push_word : shifted_word[i];
    end
  end

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_flags <= 7'd0;
    end else begin
      map_flags <= {input_flags, prefetch_flags, join_lost | fill_lost | fill_refused, join_kept};
    end
  end

endmodule
