package cmd_model_pkg;

  // REGISTER MAP
  localparam bit [7:0] REG_ID         = 8'h00;
  localparam bit [7:0] REG_CONTROL    = 8'h01;
  localparam bit [7:0] REG_SWEEPS     = 8'h02;
  localparam bit [7:0] REG_ROWS       = 8'h03;
  localparam bit [7:0] REG_ALPHA_SLOW = 8'h04;
  localparam bit [7:0] REG_ALPHA_FAST = 8'h05;
  localparam bit [7:0] REG_STATUS     = 8'h06;
  localparam bit [7:0] REG_LABELS     = 8'h07;
  localparam bit [7:0] REG_PLOTS      = 8'h08;
  localparam bit [7:0] REG_SHAPE      = 8'h40;

  localparam bit [15:0] BLOCK_ID = 16'hC3D1;

  // STATUS FLAGS
  localparam int MWR_DROPPED    = 0;
  localparam int MWR_LOST       = 1;
  localparam int MRD_DISCARDED  = 2;
  localparam int MRD_LATE       = 3;
  localparam int RUNS_DROPPED   = 4;
  localparam int LABELS_FULL    = 5;
  localparam int MERGE_DROPPED  = 6;
  localparam int PLOT_DROPPED   = 7;
  localparam int SCAN_LONG      = 8;
  localparam int SCAN_SHORT     = 9;
  localparam int SWEEP_SHORT    = 10;
  localparam int SUM_SATURATED  = 11;
  localparam int RING_COLLISION = 12;
  localparam int NUM_FLAGS      = 13;

  localparam int BEATS      = 4096;
  localparam int CELLS      = 512;
  localparam int MAX_RUNS   = 512;
  localparam int MAX_LABELS = 512;

  localparam longint A_MAX  = 64'hFFFF_FFFF;
  localparam longint RM_MAX = (64'd1 << 46) - 1;
  localparam longint AM_MAX = (64'd1 << 44) - 1;

  typedef bit [95:0]  word_t;
  typedef bit [127:0] record_t;

  typedef struct packed {
    bit [20:0] fast_square;
    bit [17:0] fast_mean;
    bit [20:0] slow_square;
    bit [17:0] slow_mean;
    bit [3:0]  hits;
    bit        init;
    bit [3:0]  row;
    bit [8:0]  column;
  } word_fields_t;

  typedef struct packed {
    bit [2:0]  zero;
    bit        continued;
    bit        split;
    bit        saturated;
    bit [7:0]  runs;
    bit [11:0] span;
    bit [11:0] azimuth_first;
    bit [12:0] range_last;
    bit [12:0] range_first;
    bit [31:0] amplitude;
    bit [15:0] azimuth;
    bit [15:0] range;
  } record_fields_t;

  function automatic string flag_name(int f);
    case (f)
      MWR_DROPPED:    return "mwr_dropped";
      MWR_LOST:       return "mwr_lost";
      MRD_DISCARDED:  return "mrd_discarded";
      MRD_LATE:       return "mrd_late";
      RUNS_DROPPED:   return "runs_dropped";
      LABELS_FULL:    return "labels_full";
      MERGE_DROPPED:  return "merge_dropped";
      PLOT_DROPPED:   return "plot_dropped";
      SCAN_LONG:      return "scan_long";
      SCAN_SHORT:     return "scan_short";
      SWEEP_SHORT:    return "sweep_short";
      SUM_SATURATED:  return "sum_saturated";
      RING_COLLISION: return "ring_collision";
      default:        return "?";
    endcase
  endfunction

  function automatic string flags_text(bit [12:0] f);
    string s = "";
    for (int i = 0; i < NUM_FLAGS; i++)
      if (f[i]) s = {s, (s == "") ? "" : ",", flag_name(i)};
    return (s == "") ? "none" : s;
  endfunction

  // MAP WORDS
  function automatic word_t make_word(int column, int row, bit init, int hits,
                                      longint slow_mean, longint slow_square,
                                      longint fast_mean, longint fast_square);
    word_fields_t w;
    w.column      = column[8:0];
    w.row         = row[3:0];
    w.init        = init;
    w.hits        = hits[3:0];
    w.slow_mean   = slow_mean[17:0];
    w.slow_square = slow_square[20:0];
    w.fast_mean   = fast_mean[17:0];
    w.fast_square = fast_square[20:0];
    return word_t'(w);
  endfunction

  function automatic word_t blank_word(int column, int row);
    return make_word(column, row, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic string word_text(word_t w);
    word_fields_t f = word_fields_t'(w);
    return $sformatf("row %0d col %0d init %0d hits %h slow %0d/%0d fast %0d/%0d",
                     f.row, f.column, f.init, f.hits, f.slow_mean, f.slow_square,
                     f.fast_mean, f.fast_square);
  endfunction

  function automatic string record_text(record_t r);
    record_fields_t f = record_fields_t'(r);
    return $sformatf("range %0d az %0d amp %0d bins %0d..%0d az_first %0d span %0d runs %0d sat %0d split %0d cont %0d zero %0d",
                     f.range, f.azimuth, f.amplitude, f.range_first, f.range_last,
                     f.azimuth_first, f.span, f.runs, f.saturated, f.split,
                     f.continued, f.zero);
  endfunction

  // THRESHOLDS
  function automatic int log_code(longint x);
    int p;
    int f;
    if (x <= 0) return 0;
    p = 0;
    for (int i = 0; i < 40; i++) if (x[i]) p = i;
    if (p >= 3) f = int'((x >> (p - 3)) & 7);
    else f = int'((x << (3 - p)) & 7);
    return 8 * p + f;
  endfunction

  function automatic int shape_index(longint mean, longint square);
    int idx = log_code(square) + 120 - 2 * log_code(mean);
    if (idx < 0) idx = 0;
    if (idx > 63) idx = 63;
    return idx;
  endfunction

  function automatic int threshold(longint mean, longint square, bit [15:0] shape[64]);
    longint t = (mean * longint'(shape[shape_index(mean, square)])) >>> 10;
    return (t > 65535) ? 65535 : int'(t);
  endfunction

  // MOMENT UPDATE
  function automatic longint clamp(longint v, longint hi);
    if (v < 0) return 0;
    if (v > hi) return hi;
    return v;
  endfunction

  function automatic longint forget(longint old, longint now, longint alpha, longint hi);
    longint step = (alpha * (now - old) + (64'sd1 <<< 15)) >>> 16;
    return clamp(old + step, hi);
  endfunction

  // EXPECTED TRANSFERS
  typedef struct {
    word_t  word;
    longint t_close;   // cycle of the closing beat at the pins, -1 for an uninitialized row word
    int     scan;
  } expect_word_t;

  typedef struct {
    record_t rec;
    bit      saturated;
    bit      azimuth_free;  // over a full turn, where the centroid is not defined
    longint  group;    // sweep after which the component closed
  } expect_plot_t;

  typedef struct {
    bit     full;
    word_t  word;
    int     thr_slow;
    int     thr_fast;
    longint t_take;
    bit     late;
    bit     wrapped;
  } slot_t;

  typedef struct {
    int     start;
    int     stop;
    longint amp;
    longint t_end;
    int     label;
  } run_t;

  typedef struct {
    longint first_sweep;
    longint last_sweep;
    int     first_az;
    longint travel_first;   // azimuth travelled up to the first sweep
    longint travel_last;
    longint a;
    longint rm;
    longint am;
    int     range_first;
    int     range_last;
    int     runs;
  } comp_t;

  class cmd_model;

    // SETTINGS
    int     label_delay = 2100;   // cycles into a sweep by which the previous sweep's processing has ended
    int     late_window = 24;     // cycles within which a map word and a cell event cannot be ordered
    int     verbose = 0;
    bit     literal_rows = 0;     // rows compared by the 4-bit field alone, without the wrap at R

    // REPORTING
    int     errors;
    int     hazards;

    // CONFIGURATION
    bit [15:0] pend_control, pend_sweeps, pend_rows, pend_alpha_slow, pend_alpha_fast;
    bit [15:0] pend_shape[64];
    bit        act_detect;
    int        act_k, act_r;
    longint    act_alpha_slow, act_alpha_fast;
    bit [15:0] act_shape[64];
    bit [15:0] old_shape[64];
    longint    t_north;

    // STATUS
    bit [12:0] flags;
    bit [12:0] unsure;     // flags whose setting depends on cycle timing the model leaves open
    string     cause[NUM_FLAGS];

    // SEQUENCING
    longint ignore_until;
    bit     in_sweep;
    int     beat_idx;
    bit     have_prev;
    int     prev_az;
    bit     started;
    bit     row_open;
    bit     early_north;
    bit     scan_begun;
    int     row;
    int     scan_rows;
    int     ended_rows;     // R of the scan before, for the north sweep
    longint north_sweep;
    int     scan_k;
    int     sweeps_in_row;
    bit     mapped;
    bit     last;
    int     offset;
    int     cur_az;
    longint az_travel;      // azimuth travelled since the first sweep, not wrapped
    longint sweep_index;
    longint sweep_t0;
    int     scan_index;

    // MAP READ SIDE
    slot_t  cur[CELLS];
    slot_t  nxt[CELLS];
    bit     row_active;
    int     cur_row;
    bit     cur_ow_valid;
    int     cur_ow;
    int     cur_pos;
    int     nxt_row;
    int     nxt_count;
    bit     nxt_ow_valid;
    int     nxt_ow;
    int     nxt_pos;
    word_t  waiting[$];      // input queue words stopped by a word of a later row
    longint waiting_t[$];
    bit [15:0] drop_rows;
    int     drop_left[16];
    bit     col_closed[CELLS];
    longint close_t[CELLS];
    bit     wrap_mark[CELLS];
    int     words_taken, words_stale, words_dropped, words_late, words_dup;

    // ACCUMULATION
    longint acc_s[CELLS];
    longint acc_q[CELLS];
    bit     acc_h[CELLS];
    longint cell_s;
    longint cell_q;
    bit     cell_h;
    int     cell_state;     // 0 invalid, 1 valid, 2 not decidable
    int     cell_thr_slow, cell_thr_fast;

    // MAP WRITE SIDE
    expect_word_t exp_words[$];

    // PLOT EXTRACTOR
    run_t   cur_runs[$];
    run_t   prev_runs[$];
    bit     run_on;
    run_t   run_now;
    int     runs_seen;
    int     parent[int];
    comp_t  comps[int];
    bit     live[int];
    int     next_label;
    int     in_use;
    int     rel_closure[longint];
    int     rel_merge[longint];
    expect_plot_t exp_plots[$];
    int     runs_kept, runs_lost, runs_no_label, merges_total;
    int     max_runs_sweep, max_in_use;

    function new();
      reset_clk(0);
    endfunction

    function void set_flag(int f, longint t, string why);
      if (!flags[f]) cause[f] = $sformatf("cycle %0d: %s", t, why);
      flags[f] = 1;
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= 30) $display("BENCH FAIL model: %s", msg);
    endfunction

    function void hazard(string msg);
      hazards++;
      if (hazards <= 30) $display("BENCH FAIL hazard (stimulus cannot be judged): %s", msg);
    endfunction

    // RESET OF THE CLK DOMAIN
    function void reset_clk(longint t);
      pend_control = 0;
      pend_sweeps = 4;
      pend_rows = 16'h0100;
      pend_alpha_slow = 16'h0800;
      pend_alpha_fast = 16'h4000;
      foreach (pend_shape[i]) pend_shape[i] = 16'h0300;
      act_detect = 0;
      act_k = 4;
      act_r = 256;
      act_alpha_slow = 16'h0800;
      act_alpha_fast = 16'h4000;
      foreach (act_shape[i]) begin
        act_shape[i] = 16'h0300;
        old_shape[i] = 16'h0300;
      end
      t_north = -1000000;
      flags = 0;
      unsure = 0;
      ignore_until = t + 3;
      in_sweep = 0;
      beat_idx = BEATS;
      have_prev = 0;
      started = 0;
      row_open = 0;
      early_north = 0;
      scan_begun = 0;
      row = -1;
      scan_rows = 256;
      ended_rows = 256;
      north_sweep = -1;
      scan_k = 4;
      mapped = 0;
      last = 0;
      row_active = 0;
      foreach (cur[i]) begin
        cur[i] = '{default: 0};
        nxt[i] = '{default: 0};
        col_closed[i] = 0;
        wrap_mark[i] = 0;
      end
      cur_ow_valid = 0;
      nxt_row = 0;
      nxt_count = 0;
      nxt_ow_valid = 0;
      nxt_pos = 0;
      waiting.delete();
      waiting_t.delete();
      drop_rows = 0;
      exp_words.delete();
      cur_runs.delete();
      prev_runs.delete();
      run_on = 0;
      parent.delete();
      comps.delete();
      live.delete();
      in_use = 0;
      rel_closure.delete();
      rel_merge.delete();
      exp_plots.delete();
    endfunction

    // REGISTERS
    function void write_reg(bit [7:0] addr, bit [15:0] data);
      case (addr)
        REG_CONTROL:    pend_control = {15'd0, data[0]};
        REG_SWEEPS: begin
          int k = data[4:0];
          if (k < 2) k = 2;
          if (k > 16) k = 16;
          pend_sweeps = 16'(k);
        end
        REG_ROWS:       pend_rows = (data[11:0] == 0) ? 16'd1 : {4'd0, data[11:0]};
        REG_ALPHA_SLOW: pend_alpha_slow = data;
        REG_ALPHA_FAST: pend_alpha_fast = data;
        REG_STATUS: begin
          flags &= ~data[12:0];
          unsure &= ~data[12:0];
        end
        default:
          if (addr >= REG_SHAPE && addr <= 8'h7F) pend_shape[addr - REG_SHAPE] = data;
      endcase
    endfunction

    function bit reg_exists(bit [7:0] addr);
      return addr <= REG_PLOTS || (addr >= REG_SHAPE && addr <= 8'h7F);
    endfunction

    // Registers whose value the model knows at any quiet time.
    function bit [15:0] read_reg(bit [7:0] addr);
      case (addr)
        REG_ID:         return BLOCK_ID;
        REG_CONTROL:    return pend_control;
        REG_SWEEPS:     return pend_sweeps;
        REG_ROWS:       return pend_rows;
        REG_ALPHA_SLOW: return pend_alpha_slow;
        REG_ALPHA_FAST: return pend_alpha_fast;
        REG_STATUS:     return {3'd0, flags};
        REG_LABELS:     return 16'(labels_now());
        default:
          if (addr >= REG_SHAPE && addr <= 8'h7F) return pend_shape[addr - REG_SHAPE];
      endcase
      return 0;
    endfunction

    // SEQUENCING
    function void beat(longint t, bit sweep, bit [31:0] data, int az, int off);
      if (t < ignore_until) begin
        if (sweep) hazard($sformatf("sweep marker at cycle %0d inside the reset release", t));
        return;
      end
      if (!in_sweep || beat_idx >= BEATS) begin
        if (!sweep) return;
        start_sweep(t, az & 4095, off & 511);
      end else if (sweep) begin
        set_flag(SWEEP_SHORT, t, "sweep marker before the 4096th beat");
      end
      add_beat(t, data);
      beat_idx++;
      if (beat_idx == BEATS) end_sweep(t);
    endfunction

    function void start_sweep(longint t, int a, int off);
      bit crossing = have_prev && (a < prev_az);
      int step = (a - prev_az) & 4095;
      bit predicted = have_prev && (a + step >= 4096);
      bit after_north = sweep_index == north_sweep;
      sweep_index++;
      sweep_t0 = t;
      beat_idx = 0;
      in_sweep = 1;
      cur_az = a;
      if (have_prev) az_travel += step;
      mapped = 0;
      last = 0;
      if (!started) begin
        if (crossing) begin
          started = 1;
          north(t, off);
          open_row(t, 0, off, predicted);
        end
      end else if (row_open) begin
        mapped = 1;
        sweeps_in_row++;
        if (crossing) begin
          last = 1;
          early_north = 1;
          if (row + 1 < scan_rows) begin
            drop_rest();
            set_fetch(0);
            release_waiting(t);
          end
        end else begin
          last = (sweeps_in_row >= scan_k) || predicted;
        end
      end else begin
        if (crossing || early_north) begin
          north(t, off);
          open_row(t, 0, off, predicted);
        end else if (row >= 0 && row + 1 < scan_rows) begin
          open_row(t, row + 1, off, predicted);
        end else begin
          set_flag(SCAN_LONG, t, "sweep after the last row");
        end
      end
      row_open = mapped && !last;
      have_prev = 1;
      prev_az = a;
      if (after_north) release_waiting(t);
      if (verbose > 1)
        $display("[model] sweep %0d at %0d az %0d off %0d mapped %0d row %0d last %0d k %0d r %0d",
                 sweep_index, t, a, off, mapped, row, last, scan_k, scan_rows);
    endfunction

    function void north(longint t, int off);
      if (scan_begun && row + 1 < scan_rows) begin
        set_flag(SCAN_SHORT, t, $sformatf("north after row %0d of %0d", row, scan_rows));
        if (nxt_row != 0) drop_rest();
        for (int r = row + 1; r < scan_rows; r++) begin
          for (int k = 0; k < CELLS; k++) begin
            expect_word_t e;
            e.word = blank_word((k + offset) & 511, r);
            e.t_close = -1;
            e.scan = scan_index;
            exp_words.push_back(e);
          end
        end
      end
      for (int i = 0; i < 64; i++) begin
        old_shape[i] = act_shape[i];
        act_shape[i] = pend_shape[i];
      end
      act_detect = pend_control[0];
      act_k = pend_sweeps;
      act_r = pend_rows;
      act_alpha_slow = pend_alpha_slow;
      act_alpha_fast = pend_alpha_fast;
      ended_rows = scan_rows;
      north_sweep = sweep_index;
      scan_rows = act_r;
      scan_k = act_k;
      row = -1;
      early_north = 0;
      scan_begun = 1;
      scan_index++;
      t_north = t;
    endfunction

    // Rows of a short scan that are not written, because the rows of the short
    // scan before it still had words to send at its north.
    function void lose_fill(int scan, longint t);
      expect_word_t kept[$];
      foreach (exp_words[i])
        if (exp_words[i].t_close >= 0 || exp_words[i].scan != scan) kept.push_back(exp_words[i]);
      if (kept.size() < exp_words.size())
        set_flag(MWR_LOST, t, $sformatf("rows of scan %0d lost behind the rows of the scan before", scan));
      exp_words = kept;
    endfunction

    // Words of the rows after the open one that a north cut off; the fetched row is partly in.
    function void drop_rest();
      if (scan_rows - row - 1 > 7) hazard("scan cut short by more than seven rows");
      for (int r = row + 1; r < scan_rows && r <= row + 7; r++) begin
        drop_left[r & 15] = (r == nxt_row) ? CELLS - nxt_count : CELLS;
        drop_rows[r & 15] = drop_left[r & 15] > 0;
      end
    endfunction

    function void set_fetch(int r);
      nxt_count = 0;
      nxt_ow_valid = 0;
      nxt_pos = 0;
      foreach (nxt[i]) nxt[i].full = 0;
      nxt_row = r;
      drop_rows[r & 15] = 0;
    endfunction

    // Row fetched after the given one. Rows are still counted with the R of the
    // scan that ended until the sweep after the north sweep starts.
    function int row_after(int r);
      int rows = (r == 0) ? pend_rows : scan_rows;
      if (sweep_index == north_sweep) rows = ended_rows;
      return (r + 1 < rows) ? r + 1 : 0;
    endfunction

    // Words held in the input queue are checked again once the fetched row moves on.
    function void release_waiting(longint t);
      while (waiting.size() > 0 && !later_row(waiting[0][12:9])) begin
        word_t w = waiting.pop_front();
        void'(waiting_t.pop_front());
        check_word(t, w);
      end
    endfunction

    function void open_row(longint t, int r, int off, bit predicted);
      mapped = 1;
      last = predicted;
      sweeps_in_row = 1;
      offset = off;
      if (nxt_row == r) begin
        cur = nxt;
        cur_ow_valid = nxt_ow_valid;
        cur_ow = nxt_ow;
        cur_pos = nxt_pos;
      end else begin
        foreach (cur[i]) cur[i].full = 0;
        cur_ow_valid = 0;
        cur_pos = 0;
      end
      row = r;
      cur_row = r;
      row_active = 1;
      foreach (col_closed[i]) col_closed[i] = 0;
      compute_wrap();
      foreach (cur[i]) if (cur[i].full && wrap_mark[i]) cur[i].wrapped = 1;
      foreach (acc_s[i]) begin
        acc_s[i] = 0;
        acc_q[i] = 0;
        acc_h[i] = 0;
      end
      set_fetch((r + 1 < scan_rows) ? r + 1 : 0);
      release_waiting(t);
    endfunction

    // Columns whose range cell wrapped since the row was written.
    function void compute_wrap();
      int d;
      foreach (wrap_mark[i]) wrap_mark[i] = 0;
      if (!cur_ow_valid) return;
      d = (offset - cur_ow) & 511;
      if (d >= 256) d -= 512;
      if (d > 0) for (int j = 0; j < d; j++) wrap_mark[(cur_ow + j) & 511] = 1;
      if (d < 0) for (int j = 512 + d; j < 512; j++) wrap_mark[(cur_ow + j) & 511] = 1;
    endfunction

    // MAP READ STREAM
    function void fill(ref slot_t s, input word_t w, input longint t, input bit late);
      word_fields_t f = word_fields_t'(w);
      s.full = 1;
      s.word = w;
      s.t_take = t;
      s.late = late;
      s.wrapped = 0;
      if (f.init) begin
        s.thr_slow = threshold(f.slow_mean, f.slow_square, act_shape);
        s.thr_fast = threshold(f.fast_mean, f.fast_square, act_shape);
        if (t - t_north < late_window && t - t_north > -late_window) begin
          if (threshold(f.slow_mean, f.slow_square, old_shape) != s.thr_slow ||
              threshold(f.fast_mean, f.fast_square, old_shape) != s.thr_fast)
            hazard($sformatf("map word taken at %0d next to a shape table change at %0d", t, t_north));
        end
      end else begin
        s.thr_slow = 65535;
        s.thr_fast = 65535;
      end
    endfunction

    // A row up to seven rows after the fetched one, rows counting 0 to R-1 and on into the next scan.
    function bit row_ahead(int rf);
      int r = nxt_row;
      if (literal_rows) return ((rf - nxt_row) & 15) >= 1 && ((rf - nxt_row) & 15) <= 7;
      for (int k = 1; k <= 7; k++) begin
        r = row_after(r);
        if ((r & 15) == rf && r != nxt_row) return 1;
      end
      return 0;
    endfunction

    function bit later_row(int rf);
      if (drop_rows[rf]) return 0;
      if (row_active && rf == (cur_row & 15)) return 0;
      if (rf == (nxt_row & 15)) return 0;
      return row_ahead(rf);
    endfunction

    function void take(longint t, word_t w);
      words_taken++;
      if (waiting.size() > 0 || later_row(w[12:9])) begin
        waiting.push_back(w);
        waiting_t.push_back(t);
        if (waiting.size() > 2)
          fail($sformatf("cycle %0d: map word %s taken with %0d words waiting for a later row", t,
                         word_text(w), waiting.size() - 1));
        return;
      end
      check_word(t, w);
    endfunction

    function void check_word(longint t, word_t w);
      word_fields_t f = word_fields_t'(w);
      int rf = f.row;
      int c = f.column;
      if (drop_rows[rf]) begin
        words_dropped++;
        drop_left[rf]--;
        if (drop_left[rf] <= 0) drop_rows[rf] = 0;
        return;
      end
      if (row_active && rf == (cur_row & 15)) begin
        if (col_closed[c]) begin
          if (t - close_t[c] < late_window) unsure[MRD_LATE] = 1;
          set_flag(MRD_LATE, t, $sformatf("late %s", word_text(w)));
          words_late++;
        end else if (cur[c].full) begin
          set_flag(MRD_DISCARDED, t, $sformatf("duplicate %s", word_text(w)));
          words_dup++;
        end else begin
          fill(cur[c], w, t, 1);
          if (!cur_ow_valid) begin
            cur_ow_valid = 1;
            cur_ow = (c - cur_pos) & 511;
            compute_wrap();
          end
          cur_pos++;
          if (wrap_mark[c]) cur[c].wrapped = 1;
        end
        return;
      end
      if (rf == (nxt_row & 15)) begin
        if (nxt[c].full) begin
          set_flag(MRD_DISCARDED, t, $sformatf("duplicate %s", word_text(w)));
          words_dup++;
        end else begin
          fill(nxt[c], w, t, 0);
          nxt_count++;
          if (!nxt_ow_valid) begin
            nxt_ow_valid = 1;
            nxt_ow = (c - nxt_pos) & 511;
          end
          nxt_pos++;
        end
        return;
      end
      set_flag(MRD_DISCARDED, t, $sformatf("stale %s, fetching row %0d", word_text(w), nxt_row));
      words_stale++;
    endfunction

    // DETECTION AND ACCUMULATION
    function void cell_begin(longint t, int c);
      slot_t s = cur[c];
      cell_s = 0;
      cell_q = 0;
      cell_h = 0;
      cell_state = 0;
      cell_thr_slow = 65535;
      cell_thr_fast = 65535;
      if (!s.full) return;
      if (s.wrapped) return;
      cell_thr_slow = s.thr_slow;
      cell_thr_fast = s.thr_fast;
      if (!s.late || s.t_take <= t - late_window) cell_state = 1;
      else if (s.t_take <= t + 8) cell_state = 2;
    endfunction

    function void add_beat(longint t, bit [31:0] data);
      int k = beat_idx >> 3;
      int c = (k + offset) & 511;
      if (!mapped) begin
        end_run(t, 2 * beat_idx);
        return;
      end
      if ((beat_idx & 7) == 0) cell_begin(t, c);
      for (int j = 0; j < 2; j++) begin
        int x = (j == 0) ? int'(data[15:0]) : int'(data[31:16]);
        int b = 2 * beat_idx + j;
        bit over = x > cell_thr_slow && x > cell_thr_fast;
        bit det = act_detect && cell_state == 1 && over;
        if (act_detect && cell_state == 2 && over)
          hazard($sformatf("cycle %0d: bin %0d detects or not depending on when a late map word arrived", t, b));
        cell_s += x;
        cell_q += (longint'(x) * longint'(x)) >> 8;
        cell_h |= det;
        if (det) begin
          if (run_on) begin
            run_now.stop = b;
            run_now.amp += x;
          end else begin
            run_on = 1;
            run_now.start = b;
            run_now.stop = b;
            run_now.amp = x;
          end
        end else begin
          end_run(t, b);
        end
      end
      if ((beat_idx & 7) == 7) begin
        acc_s[k] += cell_s;
        acc_q[k] += cell_q;
        acc_h[k] |= cell_h;
        if (last) close_cell(t, k, c);
      end
    endfunction

    function void end_run(longint t, int b);
      if (!run_on) return;
      run_on = 0;
      run_now.t_end = t;
      runs_seen++;
      if (cur_runs.size() >= MAX_RUNS) begin
        set_flag(RUNS_DROPPED, t, "513th run");
        runs_lost++;
      end else begin
        cur_runs.push_back(run_now);
      end
    endfunction

    // MAP UPDATE
    function void close_cell(longint t, int k, int c);
      slot_t s = cur[c];
      word_fields_t o = word_fields_t'(s.word);
      longint n = sweeps_in_row;
      longint rn = (65536 + n / 2) / n;
      longint mu = (acc_s[k] * rn + (64'd1 << 17)) >> 18;
      longint nu = (acc_q[k] * rn + (64'd1 << 22)) >> 23;
      longint sm, sq, fm, fq;
      int hits;
      expect_word_t e;
      if (mu > (1 << 18) - 1) mu = (1 << 18) - 1;
      if (nu > (1 << 21) - 1) nu = (1 << 21) - 1;
      if (s.full && s.late && o.init && t - s.t_take < late_window)
        hazard($sformatf("cycle %0d: map word for column %0d taken %0d cycles before its cell closed",
                         t, c, t - s.t_take));
      if (!s.full || !o.init || s.wrapped) begin
        sm = mu;
        fm = mu;
        sq = nu;
        fq = nu;
        hits = 0;
      end else begin
        hits = {o.hits[2:0], acc_h[k]};
        if (hits != 0) begin
          sm = o.slow_mean;
          sq = o.slow_square;
          fm = o.fast_mean;
          fq = o.fast_square;
        end else begin
          sm = forget(o.slow_mean, mu, act_alpha_slow, (1 << 18) - 1);
          sq = forget(o.slow_square, nu, act_alpha_slow, (1 << 21) - 1);
          fm = forget(o.fast_mean, mu, act_alpha_fast, (1 << 18) - 1);
          fq = forget(o.fast_square, nu, act_alpha_fast, (1 << 21) - 1);
        end
      end
      e.word = make_word(c, row, 1, hits, sm, sq, fm, fq);
      e.t_close = t;
      e.scan = scan_index;
      exp_words.push_back(e);
      col_closed[c] = 1;
      close_t[c] = t;
    endfunction

    // PLOT EXTRACTOR
    function int find(int l);
      while (parent.exists(l)) l = parent[l];
      return l;
    endfunction

    function void add_run(int root, run_t r);
      longint az_off = (cur_az - comps[root].first_az) & 4095;
      comps[root].a += r.amp;
      comps[root].rm += r.amp * (r.start + r.stop);
      comps[root].am += r.amp * az_off;
      if (r.start < comps[root].range_first) comps[root].range_first = r.start;
      if (r.stop > comps[root].range_last) comps[root].range_last = r.stop;
      comps[root].runs++;
      comps[root].last_sweep = sweep_index;
      comps[root].travel_last = az_travel;
    endfunction

    // Joins root y into root x; the older first sweep gives the reference.
    function void unite(int x, int y);
      comp_t p = comps[x];
      comp_t q = comps[y];
      comp_t old = (q.first_sweep < p.first_sweep) ? q : p;
      comp_t young = (q.first_sweep < p.first_sweep) ? p : q;
      comp_t m = old;
      m.a = p.a + q.a;
      m.rm = p.rm + q.rm;
      m.am = old.am + young.am + young.a * longint'((young.first_az - old.first_az) & 4095);
      m.range_first = (p.range_first < q.range_first) ? p.range_first : q.range_first;
      m.range_last = (p.range_last > q.range_last) ? p.range_last : q.range_last;
      m.runs = p.runs + q.runs;
      m.last_sweep = (p.last_sweep > q.last_sweep) ? p.last_sweep : q.last_sweep;
      m.travel_last = (p.travel_last > q.travel_last) ? p.travel_last : q.travel_last;
      comps[x] = m;
      parent[y] = x;
      comps.delete(y);
      live.delete(y);
    endfunction

    function void end_sweep(longint t);
      int pending;
      bit released;
      int merges = 0;
      run_t stored[$];
      end_run(t, 2 * BEATS);
      if (mapped && last) row_active = 0;
      if (cur_runs.size() > max_runs_sweep) max_runs_sweep = cur_runs.size();
      pending = (rel_closure.exists(sweep_index - 1) ? rel_closure[sweep_index - 1] : 0) +
                (rel_merge.exists(sweep_index - 2) ? rel_merge[sweep_index - 2] : 0);
      released = (pending == 0);
      foreach (cur_runs[i]) begin
        run_t r = cur_runs[i];
        int first = -1;
        if (!released && r.t_end >= sweep_t0 + label_delay + 8 * pending) begin
          in_use -= pending;
          released = 1;
        end
        foreach (prev_runs[j]) begin
          if (r.start <= prev_runs[j].stop && prev_runs[j].start <= r.stop) begin
            if (first < 0) begin
              first = prev_runs[j].label;
            end else begin
              int a = find(first);
              int b = find(prev_runs[j].label);
              if (a != b) begin
                unite(a, b);
                merges++;
              end
            end
          end
        end
        if (first < 0) begin
          bit free_now = in_use < MAX_LABELS;
          if (!released && free_now != (in_use - pending < MAX_LABELS))
            hazard($sformatf("sweep %0d: run at bins %0d..%0d needs a label within the release time",
                             sweep_index, r.start, r.stop));
          if (!free_now) begin
            set_flag(LABELS_FULL, t, $sformatf("run at bins %0d..%0d", r.start, r.stop));
            runs_no_label++;
            continue;
          end
          first = next_label++;
          in_use++;
          if (in_use > max_in_use) max_in_use = in_use;
          comps[first] = '{first_sweep: sweep_index, last_sweep: sweep_index, first_az: cur_az,
                           travel_first: az_travel, travel_last: az_travel,
                           a: 0, rm: 0, am: 0, range_first: 8191, range_last: 0, runs: 0};
          live[first] = 1;
        end
        add_run(find(first), r);
        r.label = first;
        stored.push_back(r);
        runs_kept++;
      end
      if (!released) in_use -= pending;
      merges_total += merges;
      rel_merge[sweep_index] = merges;
      rel_closure[sweep_index] = 0;
      begin
        int closing[$];
        foreach (live[l]) if (comps[l].last_sweep < sweep_index) closing.push_back(l);
        foreach (closing[i]) begin
          close_component(closing[i]);
          rel_closure[sweep_index]++;
        end
      end
      prev_runs = stored;
      cur_runs.delete();
    endfunction

    function void close_component(int l);
      comp_t c = comps[l];
      record_fields_t f;
      expect_plot_t e;
      bit sat = c.a > A_MAX || c.rm > RM_MAX || c.am > AM_MAX;
      f = '0;
      f.amplitude = (c.a > A_MAX) ? 32'hFFFF_FFFF : c.a[31:0];
      if (!sat) begin
        longint rng = (c.rm * 4) / c.a;
        longint az = (longint'(c.first_az) * 16 + (c.am * 16) / c.a) & 65535;
        f.range = rng[15:0];
        f.azimuth = az[15:0];
      end
      f.range_first = c.range_first[12:0];
      f.range_last = c.range_last[12:0];
      f.azimuth_first = c.first_az[11:0];
      f.span = 12'((c.last_sweep - c.first_sweep) & 4095);
      f.runs = (c.runs > 255) ? 8'd255 : 8'(c.runs);
      f.saturated = sat;
      if (sat) set_flag(SUM_SATURATED, sweep_t0, "saturated plot");
      if (c.last_sweep - c.first_sweep >= 4095)
        hazard("component reached the span limit, which the model does not follow");
      e.rec = record_t'(f);
      e.saturated = sat;
      e.azimuth_free = c.travel_last - c.travel_first >= 4096;
      e.group = sweep_index;
      exp_plots.push_back(e);
      live.delete(l);
      comps.delete(l);
    endfunction

    // Labels in use once the last finished sweep's processing has ended, with no new runs.
    function int labels_now();
      longint done = (in_sweep && beat_idx < BEATS) ? sweep_index - 1 : sweep_index;
      int pending = (rel_closure.exists(done) ? rel_closure[done] : 0) +
                    (rel_merge.exists(done - 1) ? rel_merge[done - 1] : 0);
      return in_use - pending;
    endfunction

  endclass

endpackage
