// Labels each run from the previous sweep's runs it overlaps and keeps both run lists.
module run_walker (
  input  logic        clk,
  input  logic        rst_n,

  // BEAT STREAM
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [11:0] beat_index,
  input  logic [1:0]  beat_hit,
  input  logic        beat_run_new,
  input  logic        beat_run_end,
  input  logic [12:0] run_start,
  input  logic [12:0] run_end,
  input  logic [28:0] run_amp,
  input  logic [11:0] sweep_azimuth,

  // NEW LABELS
  input  logic        alloc_ready,
  input  logic [8:0]  alloc_label,
  output logic        alloc_take,

  // MERGE QUEUE
  output logic        merge_push,
  output logic [8:0]  merge_a,
  output logic [8:0]  merge_b,
  output logic        merge_parity,
  input  logic        merge_full,
  input  logic        merge_backlog,
  output logic [1:0]  merge_waiting,      // spilled merges not yet queued, by parity

  // SWEEP AND LIST STATE
  output logic        sweep_start,
  output logic [11:0] sweep_number,
  output logic [11:0] sweep_start_azimuth,
  output logic [9:0]  list_count0,
  output logic [9:0]  list_count1,
  output logic        list_closed0,
  output logic        list_closed1,

  // PREVIOUS LIST READS, FOR THE LABEL TABLE'S ORDER CHECK
  output logic        walk_read,
  output logic        walk_read_list,
  output logic [8:0]  walk_read_index,

  // ENGINE ACCESS TO THE LISTS
  input  logic        eng_rd_req,
  input  logic        eng_rd_list,
  input  logic [8:0]  eng_rd_index,
  output logic        eng_rd_grant,
  output logic [63:0] eng_rd_data,
  input  logic        eng_wr_req,
  input  logic        eng_wr_list,
  input  logic [8:0]  eng_wr_index,
  input  logic [8:0]  eng_wr_label,
  output logic        eng_wr_grant,

  // FLAGS
  output logic        labels_full,
  output logic        merge_dropped
);

  localparam int HeadRuns  = 4;   // first runs of a sweep kept in flip-flops
  localparam int FifoDepth = 6;

  // LIST SELECTION
  logic       cur_sel;            // list written by the current sweep
  logic       prev_sel;
  logic [9:0] cur_count;          // runs labelled in the current sweep
  logic [9:0] prev_count;
  logic [9:0] written [2];        // runs written into each list
  logic [1:0] closed;
  logic       close_pending;
  logic       close_list;

  assign prev_sel = ~cur_sel;

  // PREVIOUS RUN FIFO
  logic [12:0] fifo_start [FifoDepth];
  logic [12:0] fifo_end   [FifoDepth];
  logic [8:0]  fifo_label [FifoDepth];
  logic [2:0]  fifo_count;

  logic [8:0]  head_label;
  logic        head_valid;

  assign head_label = fifo_label[0];
  assign head_valid = fifo_count != 3'd0;

  // HEAD RUNS OF THE CURRENT SWEEP
  logic [12:0] next_start [HeadRuns];
  logic [12:0] next_end   [HeadRuns];
  logic [8:0]  next_label [HeadRuns];

  // OVERLAP
  // The compares of the head run against the beat are made one cycle ahead,
  // for the run that will be the head and the index that the next beat will
  // carry, and kept in registers. Beats of a sweep arrive with consecutive
  // indices from 0, so the next index is known before the beat arrives.
  logic [11:0] index_expected;      // index of the next beat
  logic [11:0] index_following;     // one above it
  logic        head_touch_low;      // head run covers the low bin of the next beat
  logic        head_touch_high;
  logic        head_ends;           // head run ends by the high bin of the next beat
  logic        touch_low;
  logic        touch_high;
  logic        overlap;
  logic        pop;

  assign touch_low  = head_valid & head_touch_low;
  assign touch_high = head_valid & head_touch_high;
  assign overlap    = beat_valid & ((beat_hit[0] & touch_low) | (beat_hit[1] & touch_high));
  assign pop        = beat_valid & head_valid & head_ends;

  // RUN STATE
  logic       run_has;            // the open run overlaps a previous run
  logic [8:0] run_label;
  logic       merged_valid;
  logic [8:0] merged_label;       // label of the last merge queued for this run

  logic       has_now;
  logic [8:0] label_now;
  logic       further;

  assign has_now   = beat_run_new ? overlap : (run_has | overlap);
  assign label_now = (beat_run_new | ~run_has) ? head_label : run_label;
  assign further   = overlap & ~beat_run_new & run_has & (head_label != run_label)
                   & ~(merged_valid & (head_label == merged_label));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_has      <= 1'b0;
      merged_valid <= 1'b0;
    end else if (beat_valid) begin
      if (beat_run_new) begin
        run_has      <= overlap;
        merged_valid <= 1'b0;
      end else begin
        run_has <= run_has | overlap;
        if (further) begin
          merged_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & has_now) begin
      run_label <= label_now;
    end
    if (beat_valid & further) begin
      merged_label <= head_label;
    end
  end

  // MERGE SPILL
  // A merge that finds the queue full, or finds earlier merges spilled, is
  // written as a label pair into the top of the current list, three pairs to
  // a word, while the runs of the sweep fill the list from the bottom. The
  // pairs are read back in their order, from the older list first, and queued
  // as room allows. A list keeps its pairs until the sweep after next starts
  // to fill it, so a pair is lost only when the runs and the pairs of one
  // sweep need more than the 512 words of its list.
  localparam int WriteDepth = 4;
  localparam int ReadDepth  = 4;

  logic [9:0]  put_word  [2];        // next pair written, counted from the top
  logic [1:0]  put_slot  [2];
  logic [9:0]  take_word [2];        // next pair read back
  logic [1:0]  take_slot [2];
  logic [1:0]  stack_any;
  logic [1:0]  stack_clear;
  logic        spill_busy;
  logic        spill_set;
  logic        spill_lost;
  logic        direct_push;

  logic        pend_list  [WriteDepth];
  logic [8:0]  pend_a     [WriteDepth];
  logic [8:0]  pend_b     [WriteDepth];
  logic [2:0]  pend_count;
  logic        pend_write;
  logic [1:0]  pend_use;
  logic        pend_room;

  logic        back_list  [ReadDepth];
  logic [8:0]  back_a     [ReadDepth];
  logic [8:0]  back_b     [ReadDepth];
  logic [2:0]  back_count;
  logic [1:0]  back_flight;          // reads issued and not yet returned
  logic        back_read;
  logic [1:0]  back_use;
  logic        back_list_read;       // list of the read issued
  logic        fetch_push;
  logic [8:0]  push_address [2];
  logic [8:0]  pop_address  [2];
  logic [1:0]  pend_hold;          // a pair waits for the list

  assign stack_any[0] = (put_word[0] != take_word[0]) | (put_slot[0] != take_slot[0]);
  assign stack_any[1] = (put_word[1] != take_word[1]) | (put_slot[1] != take_slot[1]);

  assign spill_busy  = (stack_any != 2'b00) | (pend_count != 3'd0) | (back_count != 3'd0)
                     | (back_flight != 2'd0);
  assign direct_push = beat_valid & further & ~merge_full & ~spill_busy;
  assign spill_set   = beat_valid & further & (merge_full | spill_busy);

  assign merge_push    = direct_push | fetch_push;
  assign merge_a       = fetch_push ? back_a[0] : run_label;
  assign merge_b       = fetch_push ? back_b[0] : head_label;
  assign merge_parity  = fetch_push ? back_list[0] : cur_sel;

  // RUN END
  logic       finish;
  logic       keep;
  logic [8:0] final_label;

  assign finish      = beat_valid & beat_run_end;
  assign alloc_take  = finish & ~has_now & alloc_ready;
  assign keep        = finish & (has_now | alloc_ready);
  assign final_label = has_now ? label_now : alloc_label;

  // LIST WRITE
  logic        write_valid;
  logic        write_list;
  logic [8:0]  write_index;
  logic [63:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      write_list  <= cur_sel;
      write_index <= cur_count[8:0];
      write_word  <= {final_label, run_amp, run_end, run_start};
    end
  end

  // SWEEP BOUNDARY
  logic       boundary;
  logic [9:0] count_next;
  logic [2:0] head_count;

  assign boundary   = beat_valid & beat_last;
  assign count_next = cur_count + {9'd0, keep};
  assign head_count = (count_next > 10'(HeadRuns)) ? 3'(HeadRuns) : count_next[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_sel       <= 1'b0;
      cur_count     <= 10'd0;
      prev_count    <= 10'd0;
      sweep_number  <= 12'd0;
      close_pending <= 1'b0;
      close_list    <= 1'b0;
    end else begin
      close_pending <= boundary;
      if (boundary) begin
        close_list   <= cur_sel;
        cur_sel      <= ~cur_sel;
        cur_count    <= 10'd0;
        prev_count   <= count_next;
        sweep_number <= sweep_number + 12'd1;
      end else if (beat_valid & beat_first) begin
        cur_count <= {9'd0, keep};
      end else begin
        cur_count <= count_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start         <= 1'b0;
      sweep_start_azimuth <= 12'd0;
    end else begin
      sweep_start <= beat_valid & beat_first;
      if (beat_valid & beat_first) begin
        sweep_start_azimuth <= sweep_azimuth;
      end
    end
  end

  // Counts and closed flags follow the performed writes, so the engine never
  // reads an entry before it is in the macro. A list is emptied when the
  // sweep before the one that fills it ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= 10'd0;
      written[1] <= 10'd0;
      closed     <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (boundary & (cur_sel != l[0])) begin
          written[l] <= 10'd0;
          closed[l]  <= 1'b0;
        end else if (write_valid & (write_list == l[0])) begin
          written[l] <= written[l] + 10'd1;
        end
        if (close_pending & (close_list == l[0])) begin
          closed[l] <= 1'b1;
        end
      end
    end
  end

  assign list_count0  = written[0];
  assign list_count1  = written[1];
  assign list_closed0 = closed[0];
  assign list_closed1 = closed[1];

  // MACRO ARBITRATION
  // Walker writes, then walker reads, then engine writes, then engine reads.
  logic [1:0] walk_wr_use;
  logic [1:0] walk_rd_use;
  logic [1:0] eng_wr_use;
  logic [1:0] eng_rd_use;
  logic       prefetch;
  logic [2:0] fifo_room;
  logic [1:0] prefetch_pending;
  logic [8:0] prefetch_index;

  assign walk_wr_use[0] = write_valid & ~write_list;
  assign walk_wr_use[1] = write_valid & write_list;

  assign fifo_room = 3'(FifoDepth) - fifo_count - {2'd0, prefetch_pending[0]} - {2'd0, prefetch_pending[1]};
  assign prefetch  = ~boundary & (prev_count > {1'b0, prefetch_index}) & (fifo_room != 3'd0)
                   & ~walk_wr_use[prev_sel];

  assign walk_rd_use[0] = prefetch & ~prev_sel;
  assign walk_rd_use[1] = prefetch & prev_sel;

  // Pair writes and reads come after the walker's own accesses and before the
  // engine's. A pair write takes the port before a pair read.
  logic [1:0] spill_use;

  assign pend_write  = (pend_count != 3'd0) & ~walk_wr_use[pend_list[0]] & ~walk_rd_use[pend_list[0]]
                     & pend_room;
  assign pend_use[0] = pend_write & ~pend_list[0];
  assign pend_use[1] = pend_write & pend_list[0];

  assign back_list_read = stack_any[prev_sel] ? prev_sel : cur_sel;
  assign back_read      = ~boundary & stack_any[back_list_read] & ~stack_clear[back_list_read]
                        & ({1'b0, back_count} + {2'd0, back_flight} < 4'(ReadDepth))
                        & ~walk_wr_use[back_list_read] & ~walk_rd_use[back_list_read]
                        & ~pend_use[back_list_read];
  assign back_use[0]    = back_read & ~back_list_read;
  assign back_use[1]    = back_read & back_list_read;

  assign spill_use = pend_use | back_use;

  assign eng_wr_grant  = eng_wr_req & ~walk_wr_use[eng_wr_list] & ~walk_rd_use[eng_wr_list]
                       & ~spill_use[eng_wr_list] & ~pend_hold[eng_wr_list];
  assign eng_wr_use[0] = eng_wr_grant & ~eng_wr_list;
  assign eng_wr_use[1] = eng_wr_grant & eng_wr_list;

  assign eng_rd_grant  = eng_rd_req & ~walk_wr_use[eng_rd_list] & ~walk_rd_use[eng_rd_list]
                       & ~spill_use[eng_rd_list] & ~eng_wr_use[eng_rd_list];
  assign eng_rd_use[0] = eng_rd_grant & ~eng_rd_list;
  assign eng_rd_use[1] = eng_rd_grant & eng_rd_list;

  // PREFETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_index   <= 9'd0;
      prefetch_pending <= 2'b00;
    end else if (boundary) begin
      prefetch_index   <= {6'd0, head_count};
      prefetch_pending <= 2'b00;
    end else begin
      prefetch_pending <= {prefetch_pending[0], prefetch};
      if (prefetch) begin
        prefetch_index <= prefetch_index + 9'd1;
      end
    end
  end

  assign walk_read       = prefetch | (boundary & (head_count != 3'd0));
  assign walk_read_list  = boundary ? cur_sel : prev_sel;
  assign walk_read_index = boundary ? {6'd0, head_count - 3'd1} : prefetch_index;

  // LIST MACROS
  logic [63:0] list_read_data [2];

  for (genvar l = 0; l < 2; l++) begin : g_list
    logic        select;
    logic        write;
    logic [8:0]  address;
    logic [63:0] data;
    logic [63:0] mask;

    logic [53:0] slot_mask;

    always_comb begin
      select  = walk_wr_use[l] | walk_rd_use[l] | spill_use[l] | eng_wr_use[l] | eng_rd_use[l];
      write   = walk_wr_use[l] | pend_use[l] | eng_wr_use[l];
      address = eng_rd_index;
      if (walk_wr_use[l]) begin
        address = write_index;
      end else if (walk_rd_use[l]) begin
        address = prefetch_index;
      end else if (pend_use[l]) begin
        address = push_address[l];
      end else if (back_use[l]) begin
        address = pop_address[l];
      end else if (eng_wr_use[l]) begin
        address = eng_wr_index;
      end
    end

    // Data and mask come from flops. While a pair waits for this list the
    // engine does not write it, so any write other than the walker's is then
    // the pair's, and otherwise the engine's label rewrite. A read ignores both.
    assign slot_mask = {{18{pend_hold[l] & (put_slot[l] == 2'd2)}}, {18{pend_hold[l] & (put_slot[l] == 2'd1)}},
                        {18{pend_hold[l] & (put_slot[l] == 2'd0)}}};

    assign data = walk_wr_use[l] ? write_word : {eng_wr_label, 1'b0, {3{pend_a[0], pend_b[0]}}};
    assign mask = walk_wr_use[l] ? {64{1'b1}} : {{9{~pend_hold[l]}}, 1'b0, slot_mask};

    if (l == 0) begin : g_list0
      sram_512x64 u_run_list0 (
        .clk        (clk),
        .select     (select),
        .write      (write),
        .address    (address),
        .write_data (data),
        .write_mask (mask),
        .read_data  (list_read_data[0])
      );
    end else begin : g_list1
      sram_512x64 u_run_list1 (
        .clk        (clk),
        .select     (select),
        .write      (write),
        .address    (address),
        .write_data (data),
        .write_mask (mask),
        .read_data  (list_read_data[1])
      );
    end
  end

  // ENGINE READ DATA
  logic [1:0] eng_rd_list_delay;

  always_ff @(posedge clk) begin
    eng_rd_list_delay <= {eng_rd_list_delay[0], eng_rd_list};
  end

  assign eng_rd_data = eng_rd_list_delay[1] ? list_read_data[1] : list_read_data[0];

  // FIFO UPDATE
  logic [63:0] prefetch_word;
  logic [2:0]  after_pop;

  assign prefetch_word = prev_sel ? list_read_data[1] : list_read_data[0];
  assign after_pop     = fifo_count - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
    end else if (boundary) begin
      fifo_count <= head_count;
    end else begin
      fifo_count <= after_pop + {2'd0, prefetch_pending[1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FifoDepth; e++) begin
      if (boundary) begin
        if (e < HeadRuns) begin
          if (keep & (cur_count == 10'(e))) begin
            fifo_start[e] <= run_start;
            fifo_end[e]   <= run_end;
            fifo_label[e] <= final_label;
          end else begin
            fifo_start[e] <= next_start[e];
            fifo_end[e]   <= next_end[e];
            fifo_label[e] <= next_label[e];
          end
        end
      end else if (prefetch_pending[1] & (after_pop == 3'(e))) begin
        fifo_start[e] <= prefetch_word[12:0];
        fifo_end[e]   <= prefetch_word[25:13];
        fifo_label[e] <= prefetch_word[63:55];
      end else if (pop & (e < FifoDepth - 1)) begin
        fifo_start[e] <= fifo_start[(e + 1) % FifoDepth];
        fifo_end[e]   <= fifo_end[(e + 1) % FifoDepth];
        fifo_label[e] <= fifo_label[(e + 1) % FifoDepth];
      end
    end
  end

  // HEAD COMPARES FOR THE NEXT BEAT
  function automatic logic [2:0] head_flags(input logic [12:0] start, input logic [12:0] stop,
                                            input logic [11:0] index);
    logic start_before;
    logic start_same;
    logic stop_after;
    logic stop_same;
    start_before = start[12:1] < index;
    start_same   = start[12:1] == index;
    stop_after   = stop[12:1] > index;
    stop_same    = stop[12:1] == index;
    head_flags[0] = (start_before | (start_same & ~start[0])) & (stop_after | stop_same);
    head_flags[1] = (start_before | start_same) & (stop_after | (stop_same & stop[0]));
    head_flags[2] = ~stop_after;
  endfunction

  logic [11:0] index_next;
  logic [2:0]  flags_stay;
  logic [2:0]  flags_shift;
  logic [2:0]  flags_fill;
  logic [2:0]  flags_written;
  logic [2:0]  flags_captured;
  logic [2:0]  flags_next;

  assign index_next     = beat_valid ? index_following : index_expected;
  assign flags_stay     = head_flags(fifo_start[0], fifo_end[0], index_next);
  assign flags_shift    = head_flags(fifo_start[1], fifo_end[1], index_next);
  assign flags_fill     = head_flags(prefetch_word[12:0], prefetch_word[25:13], index_next);
  assign flags_written  = head_flags(run_start, run_end, 12'd0);
  assign flags_captured = head_flags(next_start[0], next_end[0], 12'd0);

  always_comb begin
    if (boundary) begin
      flags_next = (keep & (cur_count == 10'd0)) ? flags_written : flags_captured;
    end else if (prefetch_pending[1] & (after_pop == 3'd0)) begin
      flags_next = flags_fill;
    end else if (pop) begin
      flags_next = flags_shift;
    end else begin
      flags_next = flags_stay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_expected  <= 12'd0;
      index_following <= 12'd1;
      head_touch_low  <= 1'b0;
      head_touch_high <= 1'b0;
      head_ends       <= 1'b0;
    end else begin
      if (boundary) begin
        index_expected  <= 12'd0;
        index_following <= 12'd1;
      end else if (beat_valid) begin
        index_expected  <= index_following;
        index_following <= index_following + 12'd1;
      end
      {head_ends, head_touch_high, head_touch_low} <= flags_next;
    end
  end

  // HEAD RUN CAPTURE
  // Rewrites of the current list by the engine keep the copies up to date.
  always_ff @(posedge clk) begin
    for (int e = 0; e < HeadRuns; e++) begin
      if (keep & (cur_count == 10'(e))) begin
        next_start[e] <= run_start;
        next_end[e]   <= run_end;
        next_label[e] <= final_label;
      end else if (eng_wr_grant & (eng_wr_list == cur_sel) & (eng_wr_index == 9'(e))) begin
        next_label[e] <= eng_wr_label;
      end
    end
  end

  // SPILL STACKS
  // A run written onto a word of pairs, or a list that its next sweep starts
  // to fill while it still holds pairs, drops the pairs of that list. Both
  // pointers return to the top once the last pair has been read.
  logic [9:0] run_top    [2];       // words taken by runs of the list's sweep
  logic [9:0] stack_low  [2];       // lowest word that holds a pair
  logic [1:0] stack_room;
  logic [1:0] run_over;
  logic [9:0] take_word_next [2];
  logic [1:0] take_slot_next [2];
  logic [1:0] take_last;

  for (genvar l = 0; l < 2; l++) begin : g_stack
    assign run_top[l]        = written[l] + {9'd0, write_valid & (write_list == l)};
    assign push_address[l]   = ~put_word[l][8:0];
    assign pop_address[l]    = ~take_word[l][8:0];
    assign stack_low[l]      = (put_slot[l] == 2'd0) ? 10'd512 - put_word[l] : 10'd511 - put_word[l];
    assign stack_room[l]     = (put_word[l] < 10'd512) & ({1'b0, push_address[l]} >= run_top[l]);
    assign run_over[l]       = write_valid & (write_list == l) & stack_any[l] & ({1'b0, write_index} >= stack_low[l]);
    assign stack_clear[l]    = run_over[l] | (boundary & (prev_sel == l) & stack_any[l]);
    assign pend_hold[l]      = (pend_count != 3'd0) & (pend_list[0] == l);
    assign take_word_next[l] = take_word[l] + {9'd0, take_slot[l] == 2'd2};
    assign take_slot_next[l] = (take_slot[l] == 2'd2) ? 2'd0 : take_slot[l] + 2'd1;
    assign take_last[l]      = (take_word_next[l] == put_word[l]) & (take_slot_next[l] == put_slot[l]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      put_word[0]  <= 10'd0;
      put_word[1]  <= 10'd0;
      put_slot[0]  <= 2'd0;
      put_slot[1]  <= 2'd0;
      take_word[0] <= 10'd0;
      take_word[1] <= 10'd0;
      take_slot[0] <= 2'd0;
      take_slot[1] <= 2'd0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (stack_clear[l] | (back_use[l] & take_last[l])) begin
          put_word[l]  <= 10'd0;
          put_slot[l]  <= 2'd0;
          take_word[l] <= 10'd0;
          take_slot[l] <= 2'd0;
        end else if (pend_use[l]) begin
          put_word[l] <= put_word[l] + {9'd0, put_slot[l] == 2'd2};
          put_slot[l] <= (put_slot[l] == 2'd2) ? 2'd0 : put_slot[l] + 2'd1;
        end else if (back_use[l]) begin
          take_word[l] <= take_word_next[l];
          take_slot[l] <= take_slot_next[l];
        end
      end
    end
  end

  // SPILL WRITES
  // The queue ahead of the list port holds at most two pairs: a beat that
  // spills ends no run, except the last beat of the spilling run.
  logic       pend_take;
  logic       pend_accept;
  logic       pend_drop;
  logic [2:0] pend_after;

  assign pend_room   = stack_room[pend_list[0]];
  assign pend_drop   = (pend_count != 3'd0) & ~pend_room;
  assign pend_take   = pend_write | pend_drop;
  assign pend_after  = pend_count - {2'd0, pend_take};
  assign pend_accept = spill_set & (pend_after != 3'(WriteDepth));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_count <= 3'd0;
    end else begin
      pend_count <= pend_after + {2'd0, pend_accept};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WriteDepth; e++) begin
      if (pend_accept & (pend_after == 3'(e))) begin
        pend_list[e] <= cur_sel;
        pend_a[e]    <= run_label;
        pend_b[e]    <= head_label;
      end else if (pend_take & (e < WriteDepth - 1)) begin
        pend_list[e] <= pend_list[(e + 1) % WriteDepth];
        pend_a[e]    <= pend_a[(e + 1) % WriteDepth];
        pend_b[e]    <= pend_b[(e + 1) % WriteDepth];
      end
    end
  end

  // SPILL READ-BACK
  // A read is issued only with room for its pair. The pair is pushed only
  // while at most one merge is queued, because a crowded queue links its
  // merges and leaves their combines until after the adds, which lengthens
  // the processing.
  logic [1:0] flight_valid;
  logic       flight_list [2];
  logic [1:0] flight_slot [2];
  logic [63:0] flight_word;
  logic [8:0] flight_a;
  logic [8:0] flight_b;
  logic       back_take;
  logic [2:0] back_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], back_read};
    end
  end

  always_ff @(posedge clk) begin
    flight_list[0] <= back_list_read;
    flight_slot[0] <= take_slot[back_list_read];
    flight_list[1] <= flight_list[0];
    flight_slot[1] <= flight_slot[0];
  end

  assign back_flight = {1'b0, flight_valid[0]} + {1'b0, flight_valid[1]};
  assign flight_word = flight_list[1] ? list_read_data[1] : list_read_data[0];
  assign flight_a    = (flight_slot[1] == 2'd0) ? flight_word[17:9]
                     : ((flight_slot[1] == 2'd1) ? flight_word[35:27] : flight_word[53:45]);
  assign flight_b    = (flight_slot[1] == 2'd0) ? flight_word[8:0]
                     : ((flight_slot[1] == 2'd1) ? flight_word[26:18] : flight_word[44:36]);

  assign fetch_push = (back_count != 3'd0) & ~merge_backlog;
  assign back_take  = fetch_push;
  assign back_after = back_count - {2'd0, back_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_count <= 3'd0;
    end else begin
      back_count <= back_after + {2'd0, flight_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ReadDepth; e++) begin
      if (flight_valid[1] & (back_after == 3'(e))) begin
        back_list[e] <= flight_list[1];
        back_a[e]    <= flight_a;
        back_b[e]    <= flight_b;
      end else if (back_take & (e < ReadDepth - 1)) begin
        back_list[e] <= back_list[(e + 1) % ReadDepth];
        back_a[e]    <= back_a[(e + 1) % ReadDepth];
        back_b[e]    <= back_b[(e + 1) % ReadDepth];
      end
    end
  end

  // Merges of a parity count as waiting until a fetched one is at the queue
  // head, two cycles after its push. The flags are registered for the label
  // table's timing. A spilled merge's run is added at least four cycles after
  // the spill, and its sweep's processing ends no earlier than two cycles
  // after the sweep's last beat, so the cycle of delay is never seen.
  logic [1:0] pushed_delay;
  logic       pushed_parity;
  logic [1:0] pend_has;
  logic [1:0] back_has;
  logic [1:0] flight_has;

  always_comb begin
    pend_has   = 2'b00;
    back_has   = 2'b00;
    flight_has = 2'b00;
    for (int e = 0; e < WriteDepth; e++) begin
      pend_has = pend_has | ({pend_list[e], ~pend_list[e]} & {2{3'(e) < pend_count}});
    end
    for (int e = 0; e < ReadDepth; e++) begin
      back_has = back_has | ({back_list[e], ~back_list[e]} & {2{3'(e) < back_count}});
    end
    for (int f = 0; f < 2; f++) begin
      flight_has = flight_has | ({flight_list[f], ~flight_list[f]} & {2{flight_valid[f]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_delay <= 2'b00;
    end else begin
      pushed_delay <= {pushed_delay[0], fetch_push};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_push) begin
      pushed_parity <= back_list[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_waiting <= 2'b00;
    end else begin
      for (int q = 0; q < 2; q++) begin
        merge_waiting[q] <= stack_any[q] | pend_has[q] | back_has[q] | flight_has[q]
                          | ((pushed_delay != 2'b00) & (pushed_parity == q[0]));
      end
    end
  end

  assign spill_lost = (spill_set & ~pend_accept) | pend_drop | (stack_clear != 2'b00);

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labels_full   <= 1'b0;
      merge_dropped <= 1'b0;
    end else begin
      labels_full   <= finish & ~has_now & ~alloc_ready;
      merge_dropped <= spill_lost;
    end
  end

endmodule
