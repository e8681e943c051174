// Map read stream checks, holding buffer, column slots and their valid bits.
module map_prefetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mrd_valid,
  output logic         mrd_ready,
  input  logic [95:0]  mrd_data,
  input  logic         beat_valid,                // stage 2
  input  logic         beat_first,
  input  logic         north,
  input  logic         sweep_mapped,              // read at stage 4 of the first beat
  input  logic         sweep_row_first,
  input  logic         sweep_row_last,
  input  logic [11:0]  sweep_row,
  input  logic [8:0]   sweep_offset,
  input  logic [11:0]  sweep_last_row_of_scan,
  input  logic [11:0]  sweep_next_row,
  input  logic         sweep_drop_rows,
  input  logic         read_slot_next,            // threshold row is read next cycle
  input  logic         close_next,                // a cell closes next cycle
  input  logic [8:0]   close_next_column,
  output logic         tu_valid,
  output logic [2:0]   tu_tag,
  output logic [95:0]  tu_word,
  input  logic         tu_result_valid,
  input  logic [2:0]   tu_result_tag,
  input  logic [31:0]  tu_result_thresholds,
  output logic         threshold_write,
  output logic [8:0]   threshold_write_column,
  output logic [31:0]  threshold_write_data,
  output logic [511:0] column_valid,
  output logic         columns_cleared,
  output logic [8:0]   wrap_ow,
  output logic         wrap_ow_valid,
  output logic [8:0]   wrap_offset,
  output logic [95:0]  old_word,                  // stage 7 of the closing beat
  output logic [1:0]   flags                      // {mrd_late, mrd_discarded}
);

  localparam int ENTRIES = 8;

  // SWEEP EVENTS
  // Row changes are applied at stage 4 of the sweep's first beat, behind the
  // closes of the previous sweep's last cells.
  logic s3_event;
  logic s3_north;
  logic sweep_event;
  logic sweep_north;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_event    <= 1'b0;
      s3_north    <= 1'b0;
      sweep_event <= 1'b0;
      sweep_north <= 1'b0;
    end else begin
      s3_event    <= beat_valid & beat_first;
      s3_north    <= north;
      sweep_event <= s3_event;
      sweep_north <= s3_north;
    end
  end

  // END OF THE OPEN ROW
  // The open row takes late words until the 4096th beat of its last sweep.
  // After that its row field is judged by the row order like any other. The
  // beat is used at stage 2 rather than at its last close, which comes tens of
  // cycles later, so that the row ends with the sweep at the pins.
  logic [12:0] sweep_beats;
  logic        beats_at_last;      // sweep_beats is 4095
  logic        last_beat;
  logic        row_ended;
  logic        open_ended;

  assign last_beat  = beat_valid & ~beat_first & beats_at_last;
  assign open_ended = row_ended | last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_beats   <= 13'd0;
      beats_at_last <= 1'b0;
    end else if (beat_valid) begin
      sweep_beats   <= beat_first ? 13'd1 : sweep_beats + 13'd1;
      beats_at_last <= ~beat_first & (sweep_beats == 13'd4094);
    end
  end

  // CLOSES
  logic       close_now;
  logic [8:0] close_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_now    <= 1'b0;
      close_column <= 9'd0;
    end else begin
      close_now    <= close_next;
      close_column <= close_next_column;
    end
  end

  // FETCH STATE
  logic [11:0] fetch_row;
  logic        fetch_current;        // the fetched row is the open row
  logic [8:0]  fetch_ow;
  logic        fetch_ow_valid;
  logic [8:0]  saved_ow;             // open row's ow once the next row is fetched
  logic        saved_ow_valid;
  logic [3:0]  current_row;
  logic [8:0]  current_offset;
  logic        closing;              // the open row is in its last sweep
  logic [9:0]  close_count;
  logic        all_closed;           // no row opened since reset
  logic        dropping;
  logic [11:0] drop_row;
  logic [11:0] drop_last;
  logic [2:0]  rows_ahead;           // rows after the fetched one up to R - 1, at most 7
  logic [2:0]  wrap_count;           // 7 - rows_ahead, rows counted from 0 after the wrap
  logic [3:0]  wrap_last;            // R - 1, at most 15

  logic row_begin;
  logic row_last;
  logic mismatch;

  // A row that opens without being the one fetched, after a scan that ended
  // early, finds its slots holding another row's words and clears them all.
  assign row_begin = sweep_event & sweep_mapped & sweep_row_first;
  assign row_last  = sweep_event & sweep_mapped & sweep_row_last;
  assign mismatch  = row_begin & ((fetch_row != sweep_row) | fetch_current);

  assign columns_cleared = mismatch;
  assign wrap_ow         = fetch_current ? fetch_ow : saved_ow;
  assign wrap_ow_valid   = fetch_current ? fetch_ow_valid : saved_ow_valid;
  assign wrap_offset     = current_offset;

  // INPUT REGISTERS
  logic [1:0]  in_valid;
  logic [95:0] in_word [2];
  logic [8:0]  head_position;        // head column less the open row's offset
  logic        consume;

  // STREAM CHECK
  logic [95:0] head;
  logic [3:0]  head_row;
  logic [8:0]  head_column;
  logic [3:0]  row_distance;
  logic [3:0]  drop_distance;
  logic [11:0] drop_target;
  logic        drop_match;
  logic        drop_end;
  logic        of_fetch_row;
  logic        of_open_row;
  logic        role_next;
  logic        role_current;
  logic        ahead_before_wrap;
  logic        ahead_after_wrap;
  logic        later_row;
  logic        stale;
  logic [8:0]  close_position;
  logic        column_closed;
  logic        column_filled;
  logic        buffered;
  logic        late;
  logic        duplicate;
  logic        allocate;
  logic        entry_available;
  logic [2:0]  free_index;
  logic [ENTRIES-1:0] entry_match;
  logic        take_word;
  logic        first_seen;

  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_dead;
  logic [ENTRIES-1:0] entry_next;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_placing;
  logic [8:0]         entry_column [ENTRIES];
  logic [95:9]        entry_payload [ENTRIES];
  logic [31:0]        entry_thresholds [ENTRIES];

  assign head          = in_word[0];
  assign head_row      = head[12:9];
  assign head_column   = head[8:0];
  assign row_distance  = head_row - fetch_row[3:0];
  assign drop_distance = head_row - drop_row[3:0];
  assign drop_target   = drop_row + {9'd0, drop_distance[2:0]};
  assign drop_match    = dropping & ~drop_distance[3] & (drop_target <= drop_last);
  assign drop_end      = in_valid[0] & dropping & ~drop_match & (row_distance == 4'd0);
  assign of_fetch_row  = row_distance == 4'd0;
  assign of_open_row   = closing & ~open_ended & ~fetch_current & (head_row == current_row);
  assign role_next     = of_fetch_row & ~fetch_current;
  assign role_current  = (of_fetch_row & fetch_current) | (~of_fetch_row & of_open_row);
  assign ahead_before_wrap = (row_distance != 4'd0) & ~row_distance[3] & (row_distance[2:0] <= rows_ahead);
  assign ahead_after_wrap  = (head_row < {1'b0, wrap_count}) & (head_row <= wrap_last);
  assign later_row     = ~role_next & ~role_current & (ahead_before_wrap | ahead_after_wrap);
  assign stale         = ~role_next & ~role_current & ~later_row;

  assign close_position = head_position;
  assign column_closed  = all_closed | (closing & ({1'b0, close_position} < close_count)) | (close_now & (close_column == head_column));
  assign column_filled  = column_valid[head_column] & ~(close_now & (close_column == head_column));

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_busy[i] & ~entry_dead[i] & (entry_column[i] == head_column) & (entry_next[i] == role_next);
    end
  end

  assign buffered  = |entry_match;
  assign late      = role_current & column_closed;
  assign duplicate = role_current ? (~column_closed & (column_filled | buffered)) : (buffered | (column_closed & column_filled));
  assign allocate  = (role_current | role_next) & ~late & ~duplicate;

  always_comb begin
    free_index      = 3'd0;
    entry_available = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_busy[i]) begin
        free_index      = 3'(i);
        entry_available = 1'b1;
      end
    end
  end

  // The threshold unit takes a word every other cycle.
  logic took_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      took_previous <= 1'b0;
    end else begin
      took_previous <= take_word;
    end
  end

  // Nothing is taken in the cycle of a row change, so that every word is
  // judged against one row state.
  always_comb begin
    consume = 1'b0;
    if (in_valid[0] & ~sweep_event) begin
      if (drop_match) begin
        consume = 1'b1;
      end else if (later_row) begin
        consume = 1'b0;
      end else if (allocate) begin
        consume = entry_available & ~took_previous;
      end else begin
        consume = 1'b1;
      end
    end
  end

  logic flag_discarded;
  logic flag_late;

  assign take_word      = consume & ~drop_match & allocate;
  assign first_seen     = consume & ~drop_match & (role_current | role_next);
  assign flag_discarded = consume & ~drop_match & (stale | duplicate);
  assign flag_late      = consume & ~drop_match & late;

  assign tu_valid = take_word;
  assign tu_tag   = free_index;
  assign tu_word  = head;

  // INPUT QUEUE
  // Two registers behind a registered ready keep the stream at full rate.
  logic [1:0] in_count;
  logic [1:0] in_count_next;
  logic       push;

  assign push          = mrd_valid & mrd_ready;
  assign in_count      = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  assign in_count_next = in_count + {1'b0, push} - {1'b0, consume};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 2'b00;
      mrd_ready <= 1'b0;
    end else begin
      mrd_ready <= (in_count_next <= 2'd1);
      if (consume) begin
        in_valid[0] <= in_valid[1] | push;
        in_valid[1] <= in_valid[1] & push;
      end else begin
        in_valid[0] <= in_valid[0] | push;
        in_valid[1] <= in_valid[1] | (in_valid[0] & push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      in_word[0] <= in_valid[1] ? in_word[1] : mrd_data;
      in_word[1] <= mrd_data;
    end else if (push) begin
      if (in_valid[0]) begin
        in_word[1] <= mrd_data;
      end else begin
        in_word[0] <= mrd_data;
      end
    end
  end

  // HEAD POSITION
  // The position of the next head is formed for each of its three sources
  // against the offset of the next cycle, and picked like the head itself,
  // to keep the subtraction off the check of the current head.
  logic [8:0] offset_next;
  logic [8:0] position_head;
  logic [8:0] position_second;
  logic [8:0] position_stream;

  assign offset_next     = row_begin ? sweep_offset : current_offset;
  assign position_head   = in_word[0][8:0] - offset_next;
  assign position_second = in_word[1][8:0] - offset_next;
  assign position_stream = mrd_data[8:0] - offset_next;

  always_ff @(posedge clk) begin
    if (consume) begin
      head_position <= in_valid[1] ? position_second : position_stream;
    end else if (push & ~in_valid[0]) begin
      head_position <= position_stream;
    end else begin
      head_position <= position_head;
    end
  end

  // LATER ROWS
  // The seven rows after the fetched one follow the written order, so they
  // wrap from R - 1 to row 0 of the next scan. The window is loaded at every
  // sweep start, mapped or not. R - 1 still holds the old scan's value at the
  // north sweep, so the new R takes effect at the sweep after it. Until the
  // first sweep it covers rows 1 to 7.
  function automatic logic [2:0] ahead_of(input logic [11:0] row, input logic [11:0] last);
    if (row >= last) begin
      return 3'd0;
    end else if (last - row >= 12'd7) begin
      return 3'd7;
    end
    return 3'(last - row);
  endfunction

  logic [11:0] window_row;
  logic        window_load;

  assign window_load = sweep_event;
  assign window_row  = row_last ? sweep_next_row : (row_begin ? sweep_row : fetch_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_ahead <= 3'd7;
      wrap_count <= 3'd0;
      wrap_last  <= 4'd15;
    end else if (window_load) begin
      rows_ahead <= ahead_of(window_row, sweep_last_row_of_scan);
      wrap_count <= 3'd7 - ahead_of(window_row, sweep_last_row_of_scan);
      wrap_last  <= (sweep_last_row_of_scan > 12'd15) ? 4'd15 : sweep_last_row_of_scan[3:0];
    end
  end

  // ROW STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row      <= 12'd0;
      fetch_current  <= 1'b0;
      fetch_ow       <= 9'd0;
      fetch_ow_valid <= 1'b0;
      saved_ow       <= 9'd0;
      saved_ow_valid <= 1'b0;
      current_row    <= 4'd0;
      current_offset <= 9'd0;
      closing        <= 1'b0;
      close_count    <= 10'd0;
      row_ended      <= 1'b0;
      all_closed     <= 1'b1;
      dropping       <= 1'b0;
      drop_row       <= 12'd0;
      drop_last      <= 12'd0;
    end else begin
      if (close_now & closing) begin
        close_count <= close_count + 10'd1;
      end
      if (closing & last_beat) begin
        row_ended <= 1'b1;
      end
      if (consume & drop_match) begin
        drop_row <= drop_target;
      end
      if (drop_end) begin
        dropping <= 1'b0;
      end
      // The first word of a row in the stream, taken or not, is at
      // position 0, so its column is the offset the row was written at.
      if (first_seen & of_fetch_row & ~fetch_ow_valid) begin
        fetch_ow       <= head_column;
        fetch_ow_valid <= 1'b1;
      end
      if (first_seen & ~of_fetch_row & ~saved_ow_valid) begin
        saved_ow       <= head_column;
        saved_ow_valid <= 1'b1;
      end
      if (row_begin) begin
        fetch_row      <= sweep_row;
        fetch_current  <= 1'b1;
        current_row    <= sweep_row[3:0];
        current_offset <= sweep_offset;
        closing        <= 1'b0;
        close_count    <= 10'd0;
        row_ended      <= 1'b0;
        all_closed     <= 1'b0;
        if (mismatch) begin
          fetch_ow_valid <= 1'b0;
          dropping       <= sweep_north & (fetch_row <= sweep_last_row_of_scan);
          drop_row       <= fetch_row;
          drop_last      <= sweep_last_row_of_scan;
        end
      end
      if (row_last) begin
        closing        <= 1'b1;
        close_count    <= 10'd0;
        row_ended      <= 1'b0;
        saved_ow       <= fetch_ow;
        saved_ow_valid <= fetch_ow_valid & ~mismatch;
        fetch_row      <= sweep_next_row;
        fetch_current  <= 1'b0;
        fetch_ow_valid <= 1'b0;
        if (sweep_drop_rows) begin
          dropping  <= 1'b1;
          drop_row  <= sweep_row + 12'd1;
          drop_last <= sweep_last_row_of_scan;
        end
      end
    end
  end

  // PLACEMENT
  // A word goes into its slot, with its thresholds into the detector's row,
  // in a cycle in which neither memory is read. A word of the next row may
  // go in the cycle right after its column closed.
  logic [ENTRIES-1:0] close_hit;
  logic [ENTRIES-1:0] eligible;
  logic               place_allowed;
  logic               place_any;
  logic [2:0]         place_select;
  logic               place_valid;
  logic [2:0]         place_index;
  logic [8:0]         place_column;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      close_hit[i] = close_now & (entry_column[i] == close_column);
      eligible[i]  = entry_busy[i] & ~entry_dead[i] & entry_ready[i] & ~entry_placing[i]
                   & (entry_next[i] ? (entry_free[i] | close_hit[i]) : (entry_free[i] & ~close_hit[i]));
    end
  end

  assign place_allowed = ~read_slot_next & ~close_next & ~mismatch;

  // Round robin from the entry after the last one placed, so that a word
  // never waits behind a stream of newer ones.
  logic [2:0] place_pointer;
  logic [2:0] candidate;

  always_comb begin
    place_select = 3'd0;
    place_any    = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      candidate = place_pointer + 3'(i);
      if (eligible[candidate]) begin
        place_select = candidate;
        place_any    = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid   <= 1'b0;
      place_index   <= 3'd0;
      place_pointer <= 3'd0;
    end else begin
      place_valid <= place_allowed & place_any;
      place_index <= place_select;
      if (place_allowed & place_any) begin
        place_pointer <= place_select + 3'd1;
      end
    end
  end

  // The column and thresholds of the selected entry are registered with the
  // selection, so that the detector's bypass compare starts from flops. An
  // eligible entry already holds both, and neither changes while it is busy.
  logic [31:0] place_thresholds;

  always_ff @(posedge clk) begin
    place_column     <= entry_column[place_select];
    place_thresholds <= entry_thresholds[place_select];
  end

  assign threshold_write        = place_valid;
  assign threshold_write_column = place_column;
  assign threshold_write_data   = place_thresholds;

  // HOLDING BUFFER
  logic row_begin_kept;

  assign row_begin_kept = row_begin & ~mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy    <= '0;
      entry_dead    <= '0;
      entry_next    <= '0;
      entry_free    <= '0;
      entry_ready   <= '0;
      entry_placing <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (take_word & (free_index == 3'(i))) begin
          entry_busy[i]    <= 1'b1;
          entry_dead[i]    <= 1'b0;
          entry_next[i]    <= role_next;
          entry_free[i]    <= role_current | column_closed;
          entry_ready[i]   <= 1'b0;
          entry_placing[i] <= 1'b0;
        end else if (entry_busy[i]) begin
          if (tu_result_valid & (tu_result_tag == 3'(i))) begin
            entry_ready[i] <= 1'b1;
          end
          // A dropped word keeps its entry until its thresholds are back, so
          // that a late result never lands in a reused entry.
          if (entry_dead[i]) begin
            if (entry_ready[i] | (tu_result_valid & (tu_result_tag == 3'(i)))) begin
              entry_busy[i] <= 1'b0;
            end
          end else if (place_valid & (place_index == 3'(i))) begin
            entry_busy[i]    <= 1'b0;
            entry_placing[i] <= 1'b0;
          end else if (~entry_placing[i]) begin
            // An entry selected in the cycle a row opens still takes the
            // opening, because it is matched against the stream until it is
            // written, and the fetched row can move on in that same cycle.
            if (place_allowed & place_any & (place_select == 3'(i))) begin
              entry_placing[i] <= 1'b1;
            end
            if (mismatch | (close_hit[i] & ~entry_next[i]) | (row_begin_kept & ~entry_next[i])) begin
              entry_dead[i] <= 1'b1;
            end else if (row_begin_kept) begin
              entry_next[i] <= 1'b0;
              entry_free[i] <= 1'b1;
            end else if (close_hit[i]) begin
              entry_free[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // The bulk of a word reaches its entry a cycle after the take, from a
  // register, to keep the wide entry enables off the stream check paths. It
  // is not needed before its thresholds, which take six cycles.
  logic         taken_valid;
  logic [2:0]   taken_index;
  logic [95:9]  taken_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take_word;
    end
  end

  always_ff @(posedge clk) begin
    taken_index   <= free_index;
    taken_payload <= head[95:9];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (take_word & (free_index == 3'(i))) begin
        entry_column[i] <= head_column;
      end
      if (taken_valid & (taken_index == 3'(i))) begin
        entry_payload[i] <= taken_payload;
      end
      if (tu_result_valid & (tu_result_tag == 3'(i))) begin
        entry_thresholds[i] <= tu_result_thresholds;
      end
    end
  end

  // COLUMN VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      for (int i = 0; i < 512; i++) begin
        if (mismatch) begin
          column_valid[i] <= 1'b0;
        end else if (place_valid & (place_column == 9'(i))) begin
          column_valid[i] <= 1'b1;
        end else if (close_now & (close_column == 9'(i))) begin
          column_valid[i] <= 1'b0;
        end
      end
    end
  end

  // SLOTS
  // Each column's word is read once, in the cycle its cell closes.
  logic [63:0] slot_low_read;
  logic [31:0] slot_high_read;
  logic [8:0]  slot_address;

  assign slot_address = place_valid ? place_column : close_column;

  sram_512x64 u_map_lo (
    .clk        (clk),
    .select     (place_valid | close_now),
    .write      (place_valid),
    .address    (slot_address),
    .write_data ({entry_payload[place_index][63:9], place_column}),
    .write_mask ({64{1'b1}}),
    .read_data  (slot_low_read)
  );

  sram_512x32 u_map_hi (
    .clk        (clk),
    .select     (place_valid | close_now),
    .write      (place_valid),
    .address    (slot_address),
    .write_data (entry_payload[place_index][95:64]),
    .write_mask ({32{1'b1}}),
    .read_data  (slot_high_read)
  );

  assign old_word = {slot_high_read, slot_low_read};

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 2'd0;
    end else begin
      flags[0] <= flag_discarded;
      flags[1] <= flag_late | (|(close_hit & entry_busy & ~entry_dead & ~entry_next & ~entry_placing));
    end
  end

endmodule
