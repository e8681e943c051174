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

  logic [8:0]  head_index;         // list index of the head run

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
  // marked against the head run's entry in the previous list instead of being
  // queued. The run that brought it also overlaps the entry before, so the
  // merge is later read back as the labels of those two entries, which joins
  // the same components. A sweep marks each entry at most once and in rising
  // order, and the marks are read back in that order, the older list first.
  // The entries stay until the list is rewritten one sweep later, so a mark
  // whose entry is rewritten first is dropped and flagged.
  logic [511:0] spill [2];           // by list of the marked entries
  logic [9:0]   spill_count [2];
  logic [8:0]   spill_pointer [2];   // no mark lies below it
  logic [1:0]   spill_found;         // the pointer is at a mark
  logic         spill_busy;
  logic         spill_set;
  logic         direct_push;

  logic         fetch_active;
  logic         fetch_list;
  logic [8:0]   fetch_index;
  logic         fetch_need_a;        // entry before the mark still to be read
  logic         fetch_need_b;
  logic         fetch_have_a;
  logic [8:0]   fetch_a;
  logic [8:0]   fetch_b;
  logic [63:0]  fetch_word;
  logic         fetch_push;
  logic         fetch_lost;
  logic         last_valid;          // label of the last mark read back
  logic         last_list;
  logic [8:0]   last_index;
  logic [8:0]   last_label;
  logic [1:0]   pushed_delay;        // a fetched merge is not yet at the queue head
  logic [1:0]   fetch_pending;       // reads in flight
  logic [1:0]   fetch_pending_a;     // of them, reads of the entry before the mark

  assign spill_busy  = (spill_count[0] != 10'd0) | (spill_count[1] != 10'd0) | fetch_active;
  assign direct_push = beat_valid & further & ~merge_full & ~spill_busy;
  assign spill_set   = beat_valid & further & (merge_full | spill_busy);

  assign merge_push    = direct_push | fetch_push;
  assign merge_a       = fetch_push ? fetch_a : run_label;
  assign merge_b       = fetch_push ? fetch_b : head_label;
  assign merge_parity  = fetch_push ? ~fetch_list : cur_sel;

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

  // Spill reads come after the walker's own accesses and before the engine's.
  logic       fetch_read;
  logic [8:0] fetch_address;
  logic [1:0] fetch_use;

  assign fetch_read    = fetch_active & (fetch_need_a | fetch_need_b) & ~boundary
                       & ~walk_wr_use[fetch_list] & ~walk_rd_use[fetch_list];
  assign fetch_address = fetch_need_a ? fetch_index - 9'd1 : fetch_index;
  assign fetch_use[0]  = fetch_read & ~fetch_list;
  assign fetch_use[1]  = fetch_read & fetch_list;

  assign eng_wr_grant  = eng_wr_req & ~walk_wr_use[eng_wr_list] & ~walk_rd_use[eng_wr_list]
                       & ~fetch_use[eng_wr_list];
  assign eng_wr_use[0] = eng_wr_grant & ~eng_wr_list;
  assign eng_wr_use[1] = eng_wr_grant & eng_wr_list;

  assign eng_rd_grant  = eng_rd_req & ~walk_wr_use[eng_rd_list] & ~walk_rd_use[eng_rd_list]
                       & ~fetch_use[eng_rd_list] & ~eng_wr_use[eng_rd_list];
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

  // Spill reads of the previous list can also find a label that its
  // processing has not yet rewritten, so the label table checks them too.
  // They never meet a prefetch, which uses the same macro.
  assign walk_read       = prefetch | fetch_use[prev_sel] | (boundary & (head_count != 3'd0));
  assign walk_read_list  = boundary ? cur_sel : prev_sel;
  assign walk_read_index = boundary ? {6'd0, head_count - 3'd1}
                         : (prefetch ? prefetch_index : fetch_address);

  // LIST MACROS
  logic [63:0] list_read_data [2];

  for (genvar l = 0; l < 2; l++) begin : g_list
    logic        select;
    logic        write;
    logic [8:0]  address;
    logic [63:0] data;
    logic [63:0] mask;

    always_comb begin
      select  = walk_wr_use[l] | walk_rd_use[l] | fetch_use[l] | eng_wr_use[l] | eng_rd_use[l];
      write   = walk_wr_use[l] | eng_wr_use[l];
      address = eng_rd_index;
      if (walk_wr_use[l]) begin
        address = write_index;
      end else if (walk_rd_use[l]) begin
        address = prefetch_index;
      end else if (fetch_use[l]) begin
        address = fetch_address;
      end else if (eng_wr_use[l]) begin
        address = eng_wr_index;
      end
    end

    // Data and mask follow the walker's write alone, which comes from flops. Any
    // other write is the engine's label rewrite, and a read ignores both.
    assign data = walk_wr_use[l] ? write_word : {eng_wr_label, 55'd0};
    assign mask = walk_wr_use[l] ? {64{1'b1}} : {{9{1'b1}}, 55'd0};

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

  // HEAD INDEX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= 9'd0;
    end else if (boundary) begin
      head_index <= 9'd0;
    end else if (pop) begin
      head_index <= head_index + 9'd1;
    end
  end

  // SPILL MARKS
  // A walker write into an entry that a mark still needs, or a new sweep that
  // finds marks left in the vector it is about to fill, drops the marks of
  // that list. The write is checked in the cycle of its keep, so that the
  // marks go before any read that could follow the write.
  logic       drain_list;
  logic       fetch_start;
  logic [1:0] spill_clear;
  logic       spill_lost;
  logic [8:0] write_next;
  logic [8:0] keep_next;
  logic       keep_hit;
  logic       write_hit;

  assign drain_list  = (spill_count[cur_sel] != 10'd0) ? cur_sel : prev_sel;
  assign fetch_start = ~fetch_active & (fetch_pending == 2'b00) & ~merge_full & ~boundary
                     & spill_found[drain_list];
  assign write_next  = write_index + 9'd1;
  assign keep_next   = cur_count[8:0] + 9'd1;
  assign keep_hit    = keep & (spill[cur_sel][cur_count[8:0]]
                               | ((cur_count[8:0] != 9'd511) & spill[cur_sel][keep_next]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hit <= 1'b0;
    end else begin
      write_hit <= keep_hit;
    end
  end

  always_comb begin
    spill_clear = 2'b00;
    if (write_hit) begin
      spill_clear[write_list] = 1'b1;
    end
    if (boundary & (spill_count[cur_sel] != 10'd0)) begin
      spill_clear[cur_sel] = 1'b1;
    end
  end

  assign spill_lost = spill_clear != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill[0]         <= '0;
      spill[1]         <= '0;
      spill_count[0]   <= 10'd0;
      spill_count[1]   <= 10'd0;
      spill_pointer[0] <= 9'd0;
      spill_pointer[1] <= 9'd0;
      spill_found      <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (spill_clear[l]) begin
          spill[l]       <= '0;
          spill_count[l] <= 10'd0;
        end else begin
          if (spill_set & (prev_sel == l[0])) begin
            spill[l][head_index] <= 1'b1;
          end
          if (fetch_start & (drain_list == l[0])) begin
            spill[l][spill_pointer[l]] <= 1'b0;
          end
          spill_count[l] <= spill_count[l] + {9'd0, spill_set & (prev_sel == l[0])}
                          - {9'd0, fetch_start & (drain_list == l[0])};
        end
        // The scan looks at one entry per cycle and stops at a mark.
        if (boundary & (cur_sel == l[0])) begin
          spill_pointer[l] <= 9'd0;
          spill_found[l]   <= 1'b0;
        end else if (spill_clear[l] | (fetch_start & (drain_list == l[0]))) begin
          spill_found[l] <= 1'b0;
        end else if (~spill_found[l] & (spill_count[l] != 10'd0)) begin
          if (spill[l][spill_pointer[l]]) begin
            spill_found[l] <= 1'b1;
          end else begin
            spill_pointer[l] <= spill_pointer[l] + 9'd1;
          end
        end
      end
    end
  end

  // SPILL READ-BACK
  // One mark at a time, started only while the queue has room, so that the
  // merge finds room when its labels arrive: nothing else pushes meanwhile.
  logic       fetch_hit;
  logic       last_fits;

  assign last_fits  = last_valid & (last_list == drain_list)
                    & (last_index == spill_pointer[drain_list] - 9'd1);
  assign fetch_hit  = fetch_active & write_valid & (write_list == fetch_list)
                    & ((fetch_need_a & (write_next == fetch_index)) | (fetch_need_b & (write_index == fetch_index)));
  assign fetch_lost = fetch_hit;
  assign fetch_push = fetch_active & ~fetch_lost & fetch_have_a & fetch_pending[1] & ~fetch_pending_a[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active    <= 1'b0;
      fetch_pending   <= 2'b00;
      fetch_pending_a <= 2'b00;
      last_valid      <= 1'b0;
      pushed_delay    <= 2'b00;
    end else begin
      fetch_pending   <= {fetch_pending[0], fetch_read};
      fetch_pending_a <= {fetch_pending_a[0], fetch_read & fetch_need_a};
      pushed_delay    <= {pushed_delay[0], fetch_push};
      if (fetch_start) begin
        fetch_active <= 1'b1;
      end else if (fetch_push | fetch_lost) begin
        fetch_active <= 1'b0;
      end
      if (fetch_push) begin
        last_valid <= 1'b1;
      end else if (boundary | (write_valid & (write_list == last_list) & (write_index == last_index))) begin
        last_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_list   <= drain_list;
      fetch_index  <= spill_pointer[drain_list];
      fetch_need_a <= ~last_fits;
      fetch_need_b <= 1'b1;
      fetch_have_a <= last_fits;
      fetch_a      <= last_label;
    end else begin
      if (fetch_read) begin
        if (fetch_need_a) begin
          fetch_need_a <= 1'b0;
        end else begin
          fetch_need_b <= 1'b0;
        end
      end
      if (fetch_pending_a[1]) begin
        fetch_a      <= fetch_word[63:55];
        fetch_have_a <= 1'b1;
      end
    end
    if (fetch_push) begin
      last_list  <= fetch_list;
      last_index <= fetch_index;
      last_label <= fetch_b;
    end
  end

  assign fetch_word = fetch_list ? list_read_data[1] : list_read_data[0];
  assign fetch_b    = fetch_word[63:55];

  // Merges of a parity count as waiting until a fetched one is at the queue
  // head, two cycles after its push. The flags are registered for the label
  // table's timing. A spilled merge's run is added at least four cycles after
  // the spill, and its sweep's processing ends no earlier than two cycles
  // after the sweep's last beat, so the cycle of delay is never seen.
  logic       pushed_parity;

  always_ff @(posedge clk) begin
    if (fetch_push) begin
      pushed_parity <= ~fetch_list;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_waiting <= 2'b00;
    end else begin
      for (int q = 0; q < 2; q++) begin
        merge_waiting[q] <= (spill_count[1 - q] != 10'd0)
                          | (fetch_active & (fetch_list != q[0]))
                          | ((pushed_delay != 2'b00) & (pushed_parity == q[0]));
      end
    end
  end

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labels_full   <= 1'b0;
      merge_dropped <= 1'b0;
    end else begin
      labels_full   <= finish & ~has_now & ~alloc_ready;
      merge_dropped <= spill_lost | fetch_lost;
    end
  end

endmodule
