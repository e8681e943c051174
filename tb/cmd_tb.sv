`timescale 1ns/1ps

module cmd_tb;
  import cmd_model_pkg::*;

  // CLOCKS AND PORTS
  real    period_ns = 8.70;
  real    ring_period_ns = 50.0;
  logic   clk = 0;
  logic   ring_clk = 0;

  logic         rst_n = 0;
  logic         smp_valid = 0;
  logic         smp_sweep = 0;
  logic [31:0]  smp_data = 0;
  logic [11:0]  smp_azimuth = 0;
  logic [8:0]   smp_offset = 0;
  logic         mrd_valid = 0;
  wire          mrd_ready;
  logic [95:0]  mrd_data = 0;
  wire          mwr_valid;
  logic         mwr_ready = 0;
  wire  [95:0]  mwr_data;
  wire          plot_valid;
  logic         plot_ready = 0;
  wire  [127:0] plot_data;
  logic         ring_rst_n = 0;
  logic [7:0]   ring_in = 0;
  logic         ring_in_frame = 0;
  wire  [7:0]   ring_out;
  wire          ring_out_frame;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [8:0]   scan_in = 0;
  wire  [8:0]   scan_out;

  cmd dut (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(smp_valid), .smp_sweep(smp_sweep), .smp_data(smp_data),
    .smp_azimuth(smp_azimuth), .smp_offset(smp_offset),
    .mrd_valid(mrd_valid), .mrd_ready(mrd_ready), .mrd_data(mrd_data),
    .mwr_valid(mwr_valid), .mwr_ready(mwr_ready), .mwr_data(mwr_data),
    .plot_valid(plot_valid), .plot_ready(plot_ready), .plot_data(plot_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in(ring_in),
    .ring_in_frame(ring_in_frame), .ring_out(ring_out), .ring_out_frame(ring_out_frame),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  cmd_model model = new();

  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 2_000_000;
  int     errors = 0;
  bit     show_causes = 0;
  longint trace_until = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, msg);
  endfunction

  // RANDOM NUMBERS
  bit [31:0] rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic real rnd_real();
    return (real'(rnd() >> 8) + 0.5) / 16777216.0;
  endfunction

  // SWEEPS
  class sweep_c;
    int        az;
    int        off;
    bit [15:0] bin[8192];
    int        length = 4096;
    int        extra_marker = -1;
    bit        marker = 1;
    int        gap_permille = 0;
    longint    start_at = 0;
  endclass

  sweep_c sweep_q[$];
  sweep_c playing;
  int     play_beat;
  int     noise_max = 50;
  int     markers_seen;
  longint first_marker, last_marker;

  function automatic sweep_c new_sweep(int az, int off);
    sweep_c s = new();
    s.az = az & 4095;
    s.off = off & 511;
    foreach (s.bin[i]) s.bin[i] = 16'(rnd() % (noise_max + 1));
    return s;
  endfunction

  function automatic void put_run(sweep_c s, int first, int last, int x);
    for (int b = first; b <= last; b++) s.bin[b] = 16'(x);
  endfunction

  task automatic push_sweep(sweep_c s);
    while (!(sweep_q.size() < 2)) @(posedge clk);
    sweep_q.push_back(s);
  endtask

  task automatic play_empty(int az, int off);
    sweep_c s = new_sweep(az, off);
    push_sweep(s);
  endtask

  task automatic wait_idle(int extra);
    while (!(sweep_q.size() == 0 && playing == null)) @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  // Waits until the sweep being played reaches the given beat.
  task automatic wait_beat(int b);
    while (!(playing != null && play_beat >= b)) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // MAP READ STREAM
  word_t  mrd_q[$];
  word_t  inject_q[$];
  bit     offer_inject;
  int     dma_mode = 0;            // 0 loop-back, 1 generated rows
  bit     mrd_pause = 0;
  int     mrd_gap_permille = 0;
  bit     mrd_every_other = 0;     // words offered in even cycles only
  bit     mrd_idle_armed = 0;
  word_t  mrd_idle_before;
  int     gen_row = 0;
  int     gen_rows = 4;
  int     gen_offset[int];
  int     gen_default_offset = 0;
  int     gen_mean = 80;
  int     gen_square = 6400;
  int     gen_init = 1;

  function automatic void gen_fill();
    while (mrd_q.size() < 1100) begin
      int ow = gen_offset.exists(gen_row) ? gen_offset[gen_row] : gen_default_offset;
      int r = gen_row % gen_rows;
      for (int i = 0; i < CELLS; i++)
        mrd_q.push_back(make_word((ow + i) & 511, r, gen_init, 0, gen_mean, gen_square,
                                  gen_mean, gen_square));
      gen_row++;
    end
  endfunction

  // The DMA reads a row back once the block has moved on to writing the next one.
  // With whole_rows set it reads a row back as soon as all 512 words are written,
  // which a scan of one row needs.
  word_t written_row[$];
  bit    whole_rows = 0;

  function automatic void loop_back(word_t w);
    if (written_row.size() > 0 && written_row[0][12:9] != w[12:9]) begin
      foreach (written_row[i]) mrd_q.push_back(written_row[i]);
      written_row.delete();
    end
    written_row.push_back(w);
    if (whole_rows && written_row.size() == CELLS) begin
      foreach (written_row[i]) mrd_q.push_back(written_row[i]);
      written_row.delete();
    end
  endfunction

  function automatic void preload_blank(int rows, int ow);
    for (int r = 0; r < rows; r++)
      for (int i = 0; i < CELLS; i++) mrd_q.push_back(blank_word((ow + i) & 511, r));
  endfunction

  // OUTPUT HANDSHAKE CONTROL
  bit  mwr_hold = 0;
  int  mwr_low_permille = 0;
  bit  plot_hold = 0;
  int  plot_low_permille = 0;

  // DRIVERS
  real drive_delay;

  always @(posedge clk) begin
    cycle++;
    #(drive_delay);
    drive_samples();
    if (dma_mode == 1) gen_fill();
    offer_inject = inject_q.size() > 0;
    if (offer_inject) begin
      mrd_valid = 1;
      mrd_data = inject_q[0];
    end else if (!mrd_pause && mrd_idle_armed && mrd_q.size() > 1 && mrd_q[0] == mrd_idle_before) begin
      // one idle cycle ahead of the armed word, showing the word after it
      mrd_valid = 0;
      mrd_data = mrd_q[1];
      mrd_idle_armed = 0;
    end else if (!mrd_pause && mrd_q.size() > 0 && (!mrd_every_other || cycle % 2 == 0) &&
                 (mrd_gap_permille == 0 || rnd_range(0, 999) >= mrd_gap_permille)) begin
      mrd_valid = 1;
      mrd_data = mrd_q[0];
    end else begin
      mrd_valid = 0;
      mrd_data = {rnd(), rnd(), rnd()};
    end
    mwr_ready = !mwr_hold && (mwr_low_permille == 0 || rnd_range(0, 999) >= mwr_low_permille);
    // Random lows only in the second half of a sweep and never two in a row, so that a
    // burst of closures at the sweep start cannot fill the plot queue.
    plot_ready = !plot_hold && (plot_low_permille == 0 || !plot_ready || playing == null || play_beat < 2048 ||
                                rnd_range(0, 999) >= plot_low_permille);
  end

  function automatic void drive_samples();
    smp_valid = 0;
    smp_sweep = rnd_range(0, 1) == 1;
    smp_data = rnd();
    smp_azimuth = 12'(rnd());
    smp_offset = 9'(rnd());
    if (playing == null && sweep_q.size() > 0 && sweep_q[0].start_at <= cycle) begin
      playing = sweep_q.pop_front();
      play_beat = 0;
    end
    if (playing == null) return;
    if (play_beat > 0 && playing.gap_permille > 0 && rnd_range(0, 999) < playing.gap_permille) return;
    smp_valid = 1;
    smp_sweep = (play_beat == 0 && playing.marker) || play_beat == playing.extra_marker;
    if (play_beat < 4096)
      smp_data = {playing.bin[2 * play_beat + 1], playing.bin[2 * play_beat]};
    if (smp_sweep) begin
      smp_azimuth = 12'(playing.az);
      smp_offset = 9'(playing.off);
    end
    play_beat++;
    if (play_beat >= playing.length) playing = null;
  endfunction

  // MONITOR
  longint rst_low_last = -100;
  bit     check_first_cycle = 0;
  bit     prev_mwr_valid, prev_mwr_ready, prev_plot_valid, prev_plot_ready;
  bit [95:0]  prev_mwr_data;
  bit [127:0] prev_plot_data;
  longint mwr_head_since;
  int     mrd_taken, beats_seen;

  always @(negedge clk) monitor();

  function automatic void monitor();
    bit mrd_x = mrd_valid && mrd_ready;
    bit mwr_x = mwr_valid && mwr_ready;
    bit plot_x = plot_valid && plot_ready;

    if (cycle > 20 && $isunknown({mrd_ready, mwr_valid, mwr_data, plot_valid, plot_data, ring_out_frame}))
      fail("an output is unknown");

    if (!rst_n) begin
      rst_low_last = cycle;
      model.reset_clk(cycle + 1);
      map_reset();
      plot_reset();
    end
    if (cycle <= rst_low_last + 3) begin
      if (mrd_ready || mwr_valid || plot_valid)
        fail($sformatf("handshake output high in reset (mrd_ready %0d mwr_valid %0d plot_valid %0d)",
                       mrd_ready, mwr_valid, plot_valid));
    end else if (check_first_cycle && cycle == rst_low_last + 4) begin
      if (mrd_valid && !mrd_ready) fail("map word not taken in the first cycle after reset");
      if (!mwr_ready || !plot_ready) fail("bench: ready inputs must be high after reset");
      check_first_cycle = 0;
    end

    // output stability
    if (prev_mwr_valid && !prev_mwr_ready && rst_n && cycle > rst_low_last + 1) begin
      if (!mwr_valid) fail("mwr_valid fell without a transfer");
      else if (mwr_data != prev_mwr_data) fail("mwr_data changed while waiting");
    end
    if (prev_plot_valid && !prev_plot_ready && rst_n && cycle > rst_low_last + 1) begin
      if (!plot_valid) fail("plot_valid fell without a transfer");
      else if (plot_data != prev_plot_data) fail("plot_data changed while waiting");
    end
    if (mwr_valid && (!prev_mwr_valid || (prev_mwr_valid && prev_mwr_ready))) mwr_head_since = cycle;

    if (cycle < trace_until && (mrd_x || mwr_x || plot_x || (smp_valid && smp_sweep)))
      $display("trace %0d: %s%s%s%s", cycle,
               mrd_x ? {"take ", word_text(mrd_data), " "} : "",
               mwr_x ? {"write ", word_text(mwr_data), " "} : "",
               plot_x ? {"plot ", record_text(plot_data), " "} : "",
               (smp_valid && smp_sweep) ? $sformatf("marker az %0d off %0d", smp_azimuth, smp_offset) : "");
    if (mrd_x) begin
      mrd_taken++;
      model.take(cycle, mrd_data);
      if (offer_inject) void'(inject_q.pop_front());
      else void'(mrd_q.pop_front());
    end
    if (smp_valid && rst_n) begin
      beats_seen++;
      if (smp_sweep && cycle >= model.ignore_until && (!model.in_sweep || model.beat_idx >= BEATS)) begin
        markers_seen++;
        if (markers_seen == 1) first_marker = cycle;
        last_marker = cycle;
      end
      model.beat(cycle, smp_sweep, smp_data, smp_azimuth, smp_offset);
    end
    if (mwr_x) map_check(mwr_data, mwr_head_since);
    if (plot_x) plot_check(plot_data);

    prev_mwr_valid = mwr_valid;
    prev_mwr_ready = mwr_ready;
    prev_mwr_data = mwr_data;
    prev_plot_valid = plot_valid;
    prev_plot_ready = plot_ready;
    prev_plot_data = plot_data;
  endfunction

  // MAP WRITE CHECKER
  int     map_compared, map_real, map_replaced, map_fillers, map_lost, map_lost_fill;
  int     latency_cal = -1;
  int     latency_worst = 0;
  int     latency_checked = 0;
  longint xfer_hist[$];
  bit     loss_allowed = 0;
  longint lost_cleared_at = -1;    // mwr_lost cleared after cells closed up to here
  int     window_replaced;

  function automatic void map_reset();
    xfer_hist.delete();
  endfunction

  // Words ahead of a word that were still waiting when it would have been visible.
  function automatic int backlog(longint due);
    int n = 0;
    for (int i = xfer_hist.size() - 1; i >= 0 && xfer_hist[i] >= due; i--) n++;
    return n;
  endfunction

  function automatic void map_check(word_t w, longint visible);
    expect_word_t e;
    longint prev_xfer = (xfer_hist.size() > 0) ? xfer_hist[xfer_hist.size() - 1] : -1000;
    if (dma_mode == 0) loop_back(w);
    map_compared++;
    if (model.exp_words.size() == 0) begin
      fail($sformatf("map word %s written with none expected", word_text(w)));
      return;
    end
    e = model.exp_words[0];

    // lost words, skipped up to the cell that was written
    if (loss_allowed && w[12:0] != e.word[12:0]) begin
      int n = 1;
      while (n < model.exp_words.size() && model.exp_words[n].word[12:0] != w[12:0]) n++;
      if (n < model.exp_words.size()) begin
        repeat (n) begin
          e = model.exp_words.pop_front();
          map_lost++;
          if (e.t_close < 0) map_lost_fill++;
          if (e.t_close < 0 || e.t_close > lost_cleared_at) model.flags[MWR_LOST] = 1;
        end
        e = model.exp_words[0];
      end
    end
    void'(model.exp_words.pop_front());
    if (w == e.word) begin
      if (e.t_close < 0) begin
        map_fillers++;
      end else begin
        int lat = int'(visible - e.t_close);
        map_real++;
        if (latency_cal < 0) begin
          latency_cal = lat;
          $display("map latency at the pins: %0d cycles", lat);
        end
        if (prev_xfer + 1 <= e.t_close + latency_cal) begin
          latency_checked++;
          if (lat > latency_worst) latency_worst = lat;
          if (lat != latency_cal)
            fail($sformatf("map word %s: latency %0d cycles, earlier words %0d", word_text(w), lat, latency_cal));
        end else if (visible != prev_xfer + 1) begin
          fail($sformatf("map word %s: visible at %0d, previous word left at %0d", word_text(w), visible, prev_xfer));
        end
        // The write queue holds four words, the one offered included.
        if (backlog(e.t_close + latency_cal) > 3)
          fail($sformatf("map word %s entered a full write queue (%0d words ahead)", word_text(w),
                         backlog(e.t_close + latency_cal)));
      end
    end else if (e.t_close >= 0 && w == blank_word(e.word[8:0], e.word[12:9])) begin
      map_replaced++;
      window_replaced++;
      model.flags[MWR_DROPPED] = 1;
      if (latency_cal >= 0 && backlog(e.t_close + latency_cal) < 3 && !loss_allowed)
        fail($sformatf("map word for row %0d col %0d replaced with only %0d words ahead",
                       e.word[12:9], e.word[8:0], backlog(e.t_close + latency_cal)));
    end else begin
      fail($sformatf("map word mismatch: seen %s, expected %s", word_text(w), word_text(e.word)));
    end
    xfer_hist.push_back(cycle);
    if (xfer_hist.size() > 64) void'(xfer_hist.pop_front());
  endfunction

  // PLOT CHECKER
  int     plots_compared, plots_sent, plots_saturated, plots_dropped;
  bit     plot_drop_allowed = 0;
  bit     plot_ignore = 0;
  int     plots_ignored;
  int     plots_azimuth_free;

  function automatic void plot_reset();
    plots_sent = 0;
  endfunction

  function automatic bit plot_match(record_t seen, expect_plot_t e);
    record_t mask = e.saturated ? {96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 32'h0} : '1;
    if (e.azimuth_free) mask[31:16] = 16'h0;
    return (seen & mask) == (e.rec & mask);
  endfunction

  function automatic void plot_check(record_t r);
    int hit = -1;
    plots_sent++;
    if (plot_ignore) begin
      plots_ignored++;
      return;
    end
    plots_compared++;
    foreach (model.exp_plots[i])
      if (plot_match(r, model.exp_plots[i])) begin
        hit = i;
        break;
      end
    if (hit < 0) begin
      fail($sformatf("plot not expected: %s", record_text(r)));
      if (model.exp_plots.size() > 0)
        $display("  next expected: %s (closed after sweep %0d)", record_text(model.exp_plots[0].rec),
                 model.exp_plots[0].group);
      return;
    end
    if (model.exp_plots[hit].azimuth_free) plots_azimuth_free++;
    if (model.exp_plots[hit].group != model.exp_plots[0].group) begin
      if (plot_drop_allowed) begin
        longint g = model.exp_plots[hit].group;
        while (model.exp_plots[0].group < g) begin
          void'(model.exp_plots.pop_front());
          plots_dropped++;
          hit--;
        end
      end else begin
        fail($sformatf("plot out of order: %s closed after sweep %0d, %0d plots of sweep %0d still due",
                       record_text(r), model.exp_plots[hit].group, count_group(model.exp_plots[0].group),
                       model.exp_plots[0].group));
      end
    end
    if (model.exp_plots[hit].saturated) plots_saturated++;
    model.exp_plots.delete(hit);
  endfunction

  function automatic int count_group(longint g);
    int n = 0;
    foreach (model.exp_plots[i]) if (model.exp_plots[i].group == g) n++;
    return n;
  endfunction

  // RING DRIVER AND MONITOR
  typedef struct {
    bit [7:0] data;
    bit       frame;
    longint   not_before;
  } ring_beat_t;

  ring_beat_t ring_tx[$];
  bit [7:0]   resp_q[$][$];
  bit [7:0]   resp_buf[$];
  longint     ring_low_last = -100;
  bit         fwd_due;
  bit [7:0]   fwd_byte;
  bit         in_prev_frame;
  int         in_kind;             // 0 consume, 1 forward, 2 drop
  int         in_index;
  bit         own_sending;
  bit         out_prev_fwd;
  int         frames_forwarded, frames_dropped, ring_bytes_checked;
  bit         expect_drop_next;

  always @(posedge ring_clk) begin
    ring_cycle++;
    #(ring_period_ns * 0.2);
    if (ring_tx.size() > 0 && ring_tx[0].not_before <= ring_cycle) begin
      ring_in = ring_tx[0].data;
      ring_in_frame = ring_tx[0].frame;
      void'(ring_tx.pop_front());
    end else begin
      ring_in = 8'(rnd());
      ring_in_frame = 0;
    end
  end

  always @(negedge ring_clk) ring_monitor();

  function automatic void ring_monitor();
    if (!ring_rst_n) begin
      ring_low_last = ring_cycle;
      if (ring_out_frame) fail("ring_out_frame high in ring reset");
      fwd_due = 0;
      resp_buf.delete();
      in_prev_frame = 0;
      own_sending = 0;
      out_prev_fwd = 0;
      return;
    end

    // output side
    if (fwd_due) begin
      ring_bytes_checked++;
      if (!ring_out_frame || ring_out != fwd_byte)
        fail($sformatf("ring: forwarded byte %h expected, seen frame %0d byte %h", fwd_byte, ring_out_frame, ring_out));
      if (resp_buf.size() > 0) fail("ring: forwarded frame inside a response");
      out_prev_fwd = 1;
    end else if (ring_out_frame) begin
      if (out_prev_fwd) fail("ring: response frame joined to a forwarded frame");
      resp_buf.push_back(ring_out);
      own_sending = 1;
      out_prev_fwd = 0;
    end else begin
      if (resp_buf.size() > 0) begin
        resp_q.push_back(resp_buf);
        resp_buf.delete();
      end
      own_sending = 0;
      out_prev_fwd = 0;
    end

    // input side, giving the next cycle's forwarded byte
    fwd_due = 0;
    if (ring_in_frame && ring_cycle <= ring_low_last + 3) begin
      in_kind = 3;
    end else if (ring_in_frame) begin
      if (!in_prev_frame) begin
        in_index = 0;
        if (own_sending || expect_drop_next) begin
          in_kind = 2;
          frames_dropped++;
          expect_drop_next = 0;
        end else if (ring_in[7] || ring_in[6:0] != 0) begin
          in_kind = 1;
          frames_forwarded++;
        end else begin
          in_kind = 0;
        end
      end
      if (in_kind == 1) begin
        fwd_due = 1;
        fwd_byte = (in_index == 0 && !ring_in[7]) ? ring_in - 8'd1 : ring_in;
      end
      in_index++;
    end
    in_prev_frame = ring_in_frame;
  endfunction

  task automatic ring_send(bit [7:0] bytes[$], input longint not_before = 0);
    foreach (bytes[i]) ring_tx.push_back('{data: bytes[i], frame: 1, not_before: (i == 0) ? not_before : 0});
    ring_tx.push_back('{data: 8'h00, frame: 0, not_before: 0});
  endtask

  // Accesses are served one at a time by a single process; callers wait for theirs.
  typedef struct {
    bit [7:0]  addr;
    bit        write;
    bit [15:0] data;
    int        extra;
    longint    not_before;
    int        kind;        // 0 plain, 1 register write, 2 read with an expected value
    bit [15:0] value;
    string     what;
  } ring_req_t;

  ring_req_t ring_reqs[$];
  int        ring_issued, ring_served;
  int        ring_status;
  bit [15:0] ring_rdata;

  initial forever begin
    ring_req_t q;
    bit [7:0]  f[$];
    bit [7:0]  r[$];
    longint    t0;
    longint    north0;
    while (ring_reqs.size() == 0) @(posedge clk);
    q = ring_reqs.pop_front();
    north0 = model.t_north;
    f = '{8'h00, q.write ? 8'h80 : 8'h00, q.addr, q.data[15:8], q.data[7:0]};
    for (int i = 0; i < q.extra; i++) f.push_back(8'(rnd()));
    if (resp_q.size() != 0) fail($sformatf("ring: %0d responses nobody asked for", resp_q.size()));
    resp_q.delete();
    ring_send(f, q.not_before);
    t0 = ring_cycle;
    while (!(resp_q.size() > 0 || ring_cycle > t0 + 300 + q.extra)) @(posedge clk);
    if (resp_q.size() == 0) begin
      fail($sformatf("ring: no response to %s of register %h", q.write ? "write" : "read", q.addr));
      ring_status = -1;
      ring_rdata = 0;
    end else begin
      r = resp_q.pop_front();
      if (r.size() != 5) fail($sformatf("ring: response of %0d bytes", r.size()));
      while (r.size() < 5) r.push_back(8'h00);
      ring_status = r[1];
      ring_rdata = {r[3], r[4]};
      if (r[0] != 8'h80 || r[2] != q.addr || r[1] > 2)
        fail($sformatf("ring: bad response %h %h %h %h %h to register %h", r[0], r[1], r[2], r[3], r[4], q.addr));
      if (q.write && ring_status != 1 && ring_rdata != q.data)
        fail($sformatf("ring: write response data %h, written %h", ring_rdata, q.data));
      if (q.write && ring_status == 0 && model.t_north != north0)
        model.hazard($sformatf("register %h written across a north crossing", q.addr));
    end
    case (q.kind)
      1: begin
        if (ring_status != (model.reg_exists(q.addr) ? 0 : 2))
          fail($sformatf("ring: write of %h to register %h answered %0d", q.data, q.addr, ring_status));
        if (ring_status == 0) model.write_reg(q.addr, q.data);
      end
      2: begin
        if (ring_status != 0) fail($sformatf("ring: read of register %h answered %0d", q.addr, ring_status));
        else if (ring_rdata != q.value)
          fail($sformatf("register %h%s reads %h, expected %h", q.addr, q.what, ring_rdata, q.value));
      end
      3: begin
        if (ring_status != 0) begin
          fail($sformatf("ring: STATUS read answered %0d", ring_status));
        end else if (((ring_rdata[12:0] ^ model.flags) & ~model.unsure) != 0 || ring_rdata[15:13] != 0) begin
          fail($sformatf("STATUS %s: seen %s, expected %s", q.what, flags_text(ring_rdata[12:0]),
                         flags_text(model.flags)));
          for (int i = 0; i < NUM_FLAGS; i++)
            if (model.flags[i] && model.cause[i] != "") $display("  %s set at %s", flag_name(i), model.cause[i]);
        end else begin
          $display("STATUS %s: %s", q.what, flags_text(ring_rdata[12:0]));
          if (show_causes)
            for (int i = 0; i < NUM_FLAGS; i++)
              if (model.flags[i] && model.cause[i] != "") $display("  %s set at %s", flag_name(i), model.cause[i]);
        end
      end
      default: ;
    endcase
    ring_served++;
  end

  task automatic ring_request(ring_req_t q);
    int ticket = ring_issued++;
    ring_reqs.push_back(q);
    while (ring_served <= ticket) @(posedge clk);
  endtask

  task automatic ring_access(input bit [7:0] addr, input bit write, input bit [15:0] data,
                             output int status, output bit [15:0] rdata,
                             input int extra = 0, input longint not_before = 0);
    ring_request('{addr: addr, write: write, data: data, extra: extra, not_before: not_before,
                   kind: 0, value: 0, what: ""});
    status = ring_status;
    rdata = ring_rdata;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [15:0] data);
    ring_request('{addr: addr, write: 1, data: data, extra: 0, not_before: 0, kind: 1, value: 0, what: ""});
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [15:0] value, input string what = "");
    ring_request('{addr: addr, write: 0, data: 0, extra: 0, not_before: 0, kind: 2, value: value, what: what});
  endtask

  task automatic reg_check(bit [7:0] addr);
    reg_expect(addr, model.read_reg(addr));
  endtask

  task automatic status_check(string where);
    ring_request('{addr: REG_STATUS, write: 0, data: 0, extra: 0, not_before: 0, kind: 3, value: 0, what: where});
  endtask

  // Clears one flag through the ring and checks that only that flag went.
  task automatic status_clear(int flag);
    if (!model.flags[flag]) fail($sformatf("flag %s was never set", flag_name(flag)));
    ring_request('{addr: REG_STATUS, write: 1, data: 16'(1 << flag), extra: 0, not_before: 0, kind: 1, value: 0, what: ""});
    ring_request('{addr: REG_STATUS, write: 0, data: 0, extra: 0, not_before: 0, kind: 3, value: 0,
                   what: {"after clearing ", flag_name(flag)}});
  endtask

  // RESETS
  task automatic set_rst(bit v);
    @(posedge clk);
    #(drive_delay);
    rst_n = v;
  endtask

  task automatic set_ring_rst(bit v);
    @(posedge ring_clk);
    #(ring_period_ns * 0.2);
    ring_rst_n = v;
  endtask

  task automatic configure(int k, int r, bit detect, int alpha_slow = 16'h0800, int alpha_fast = 16'h4000);
    reg_write(REG_SWEEPS, 16'(k));
    reg_write(REG_ROWS, 16'(r));
    reg_write(REG_ALPHA_SLOW, 16'(alpha_slow));
    reg_write(REG_ALPHA_FAST, 16'(alpha_fast));
    reg_write(REG_CONTROL, {15'd0, detect});
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(posedge ring_clk);
    set_ring_rst(1);
    set_rst(1);
    repeat (4) @(posedge ring_clk);
  endtask

  // SCENARIO HELPERS
  typedef struct {
    int bin;
    int width;
    int first;
    int count;
    int amp;
    int drift;
  } target_t;

  target_t targets[$];
  int      sweep_no;
  bit      producer_done;

  function automatic int scan_az(int i, int n);
    return (i * 4096) / n + 3;
  endfunction

  task automatic push(sweep_c s);
    push_sweep(s);
    sweep_no++;
  endtask

  task automatic wait_sweep(longint index);
    while (!(model.sweep_index >= index)) @(posedge clk);
  endtask

  function automatic void add_clutter(sweep_c s, real near, real far, real spread, int spike_permille,
                                      bit speckle = 1);
    for (int k = 0; k < CELLS; k++) begin
      real level = far + near * $exp(-real'(k) / 60.0);
      real texture = 1.0 - spread + 2.0 * spread * rnd_real();
      if (spike_permille > 0 && rnd_range(0, 999) < spike_permille) texture = texture * 4.0;
      for (int j = 0; j < 16; j++) begin
        real x = level * texture;
        if (speckle) x = x * $sqrt(-$ln(rnd_real())) * 1.128;
        s.bin[16 * k + j] = (x > 65535.0) ? 16'hFFFF : 16'(int'(x));
      end
    end
  endfunction

  function automatic void add_targets(sweep_c s, int n);
    foreach (targets[i]) begin
      if (n >= targets[i].first && n < targets[i].first + targets[i].count) begin
        int b0 = targets[i].bin + targets[i].drift * (n - targets[i].first);
        for (int b = b0; b < b0 + targets[i].width; b++)
          if (b >= 0 && b < 8192) s.bin[b] = 16'(targets[i].amp);
      end
    end
  endfunction

  function automatic void random_targets(int count, int first, int last);
    for (int i = 0; i < count; i++)
      targets.push_back('{bin: rnd_range(300, 7800), width: rnd_range(3, 12), first: rnd_range(first, last),
                          count: rnd_range(2, 5), amp: rnd_range(8000, 30000), drift: rnd_range(-2, 2)});
  endfunction

  function automatic void quiet(sweep_c s);
    foreach (s.bin[i]) s.bin[i] = 0;
  endfunction

  // clk reset between scenarios, with an empty read stream
  task automatic restart();
    wait_idle(400);
    dma_mode = 0;
    mrd_q.delete();
    written_row.delete();
    mrd_pause = 0;
    mrd_every_other = 0;
    mrd_idle_armed = 0;
    mrd_gap_permille = 0;
    set_rst(0);
    wait_cycles(4);
    set_rst(1);
    wait_cycles(8);
  endtask

  // Words of the open row that the model has taken.
  function automatic int open_row_words();
    int n = 0;
    foreach (model.cur[i]) n += model.cur[i].full;
    return n;
  endfunction

  task automatic print_figures();
    if (markers_seen > 1) begin
      longint span = last_marker - first_marker;
      if (span % (markers_seen - 1) == 0)
        $display("FIGURE sweep_cycles %0d", span / (markers_seen - 1));
      else
        $display("FIGURE sweep_cycles %0.2f", real'(span) / real'(markers_seen - 1));
    end
    $display("FIGURE map_latency_cycles %0d", latency_worst);
  endtask

  // WORKLOAD
  // Back-to-back sweeps in sea clutter with moving targets, the map looped back
  // through the DMA from one scan to the next.
  task automatic test_workload();
    int k = 3;
    int r = 4;
    int n = k * r;
    int scans = 4;
    int total = 2 + scans * n + 2;
    watchdog_cycles = 400_000;
    power_up();
    dma_mode = 0;
    preload_blank(r, 100);
    mrd_gap_permille = 30;
    plot_low_permille = 50;
    configure(k, r, 1, 16'h1000, 16'h4000);
    for (int i = 0; i < 64; i++) reg_write(REG_SHAPE + 8'(i), 16'h0300 + 16'(i * 12));
    random_targets(14, 2 + n, total - 8);
    for (int i = 0; i < total; i++) begin
      sweep_c s = new_sweep(scan_az((i + n - 2) % n, n), 100 + i / 5);
      if (i < total - 2) begin
        add_clutter(s, 5000.0, 150.0, 0.4, 3);
        add_targets(s, i);
      end else begin
        quiet(s);
      end
      push(s);
    end
    wait_idle(400);
    status_check("after the workload");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    print_figures();
    if (model.words_stale + model.words_late + model.words_dup != 0)
      fail($sformatf("aligned read stream gave %0d stale, %0d late and %0d duplicate words",
                     model.words_stale, model.words_late, model.words_dup));
    min_words = scans * r * CELLS;
    min_plots = 20;
  endtask

  // RESETS
  function automatic sweep_c reset_sweep(int i, int n);
    sweep_c s = new_sweep(scan_az(i % n, n), 200 + i / 6);
    add_clutter(s, 4000.0, 120.0, 0.3, 2);
    add_targets(s, i);
    return s;
  endfunction

  // rst_n goes low during a ring access, which must answer busy.
  task automatic clk_reset_in_access(bit [7:0] addr, bit write);
    int st;
    bit [15:0] rd;
    fork
      begin
        ring_access(addr, write, 16'h2222, st, rd);
        if (st != 1) fail($sformatf("ring access to %h during clk reset answered %0d, busy expected", addr, st));
      end
      begin
        repeat (3) @(posedge ring_clk);
        set_rst(0);
      end
    join
  endtask

  // Ends a clk reset so that a sweep starts and a stale map word is offered in
  // the first cycle after the reset ends.
  task automatic clk_reset_release(int az);
    sweep_c s = new_sweep(az, 200 + sweep_no / 6);
    mrd_q.push_front(blank_word(7, 12));
    check_first_cycle = 1;
    set_rst(1);
    s.start_at = cycle + 3;
    sweep_q.push_back(s);
    sweep_no++;
  endtask

  task automatic ring_quiet_check(string where);
    longint t0 = ring_cycle;
    while (!(ring_cycle > t0 + 40)) @(posedge clk);
    if (resp_q.size() != 0) begin
      fail($sformatf("ring: response after %s", where));
      resp_q.delete();
    end
  endtask

  task automatic test_resets();
    int n = 8;
    int i = 0;
    int st;
    bit [15:0] rd;
    bit [7:0] f[$];
    longint r;
    longint s0;
    watchdog_cycles = 600_000;
    power_up();
    dma_mode = 0;
    preload_blank(4, 200);
    plot_low_permille = 50;
    mrd_gap_permille = 20;
    configure(2, 4, 1, 16'h1000, 16'h4000);
    random_targets(12, 10, 60);
    for (; i < 2 + 2 * n + 4; i++) push(reset_sweep(i + n - 2, n));

    // rst_n alone in the last sweep of row 1, during a ring write
    wait_sweep(2 + 2 * n + 4);
    wait_beat(1500);
    $display("cycle %0d: rst_n low during a ring write, map and plot streams active", cycle);
    clk_reset_in_access(REG_ALPHA_SLOW, 1);
    ring_access(REG_ID, 0, 0, st, rd);
    if (st != 1) fail($sformatf("ring read in clk reset answered %0d, busy expected", st));
    f = '{8'h03, 8'h00, 8'h01, 8'h12, 8'h34};
    ring_send(f);
    f = '{8'h80, 8'h00, 8'h05, 8'hAB, 8'hCD, 8'hEF};
    ring_send(f);
    ring_quiet_check("forwarded frames in clk reset");
    wait_idle(0);
    clk_reset_release(4000);
    s0 = model.sweep_index;
    status_check("after rst_n");
    configure(2, 4, 1, 16'h1000, 16'h4000);
    producer_done = 0;
    fork
      begin
        for (int j = 0; j < 3 * n; j++) push(reset_sweep(j, n));
        producer_done = 1;
      end
    join_none

    // ring_rst_n alone during a write frame, then a read in the first cycle after
    wait_sweep(s0 + 4);
    wait_beat(500);
    $display("cycle %0d: ring_rst_n low during a write frame", cycle);
    f = '{8'h00, 8'h80, REG_SHAPE + 8'd63, 8'h12, 8'h34};
    ring_send(f);
    repeat (3) @(posedge ring_clk);
    set_ring_rst(0);
    repeat (3) @(posedge ring_clk);
    set_ring_rst(1);
    r = ring_cycle;
    ring_tx.delete();
    ring_access(REG_SHAPE + 8'd63, 0, 0, st, rd, 0, r + 3);
    if (st != 0 || rd != 16'h0300) fail($sformatf("SHAPE[63] after an aborted write: status %0d value %h", st, rd));
    ring_quiet_check("ring reset in a write frame");

    // ring_rst_n alone during a read frame
    wait_beat(2500);
    $display("cycle %0d: ring_rst_n low during a read frame", cycle);
    f = '{8'h00, 8'h00, REG_CONTROL, 8'h00, 8'h00};
    ring_send(f);
    repeat (4) @(posedge ring_clk);
    set_ring_rst(0);
    repeat (2) @(posedge ring_clk);
    set_ring_rst(1);
    r = ring_cycle;
    ring_tx.delete();
    ring_access(REG_ROWS, 0, 0, st, rd, 0, r + 3);
    if (st != 0 || rd != 16'd4) fail($sformatf("ROWS in the first cycle after ring reset: status %0d value %h", st, rd));
    ring_quiet_check("ring reset in a read frame");

    // ring_rst_n just after a complete write request: done at most once
    wait_sweep(s0 + 6);
    wait_beat(1000);
    $display("cycle %0d: ring_rst_n low after a write request", cycle);
    f = '{8'h00, 8'h80, REG_ALPHA_FAST, 8'h30, 8'h00};
    ring_send(f);
    repeat (7) @(posedge ring_clk);
    set_ring_rst(0);
    repeat (3) @(posedge ring_clk);
    set_ring_rst(1);
    r = ring_cycle;
    ring_tx.delete();
    ring_access(REG_ALPHA_FAST, 0, 0, st, rd, 0, r + 3);
    if (st != 0 || (rd != 16'h3000 && rd != 16'h4000))
      fail($sformatf("ALPHA_FAST after a ring reset: status %0d value %h", st, rd));
    else begin
      $display("write before the ring reset was %s", (rd == 16'h3000) ? "done" : "not done");
      model.write_reg(REG_ALPHA_FAST, rd);
    end
    ring_quiet_check("ring reset after a request");

    // ring_rst_n while the node sends a response
    wait_beat(3000);
    f = '{8'h00, 8'h00, REG_ID, 8'h00, 8'h00};
    ring_send(f);
    while (!ring_out_frame) @(posedge clk);
    set_ring_rst(0);
    repeat (2) @(posedge ring_clk);
    set_ring_rst(1);
    resp_q.delete();
    r = ring_cycle;
    while (!(ring_cycle > r + 3)) @(posedge clk);
    reg_check(REG_ROWS);

    // rst_n alone during a ring read
    wait_sweep(s0 + 3 * n - 2);
    wait_beat(3000);
    $display("cycle %0d: rst_n low during a ring read", cycle);
    clk_reset_in_access(REG_ID, 0);
    while (!producer_done) @(posedge clk);
    wait_idle(0);
    clk_reset_release(3900);
    configure(2, 4, 1, 16'h0C00, 16'h3000);
    for (i = 0; i < n; i++) push(reset_sweep(i, n));
    for (i = 0; i < 2; i++) begin
      sweep_c s = new_sweep(scan_az(i, n), 300);
      quiet(s);
      push(s);
    end
    wait_idle(400);
    status_check("at the end");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    min_words = 5 * 4 * CELLS;
    min_plots = 10;
  endtask

  // ROWS AND SCANS
  function automatic sweep_c row_sweep(int az);
    sweep_c s = new_sweep(az, 40 + sweep_no / 7);
    add_clutter(s, 3000.0, 200.0, 0.3, 0);
    return s;
  endfunction

  // One scan of n sweeps at even azimuth steps.
  task automatic play_scan(int n, int first = 0, int count = -1);
    if (count < 0) count = n - first;
    for (int i = first; i < first + count; i++) push(row_sweep(scan_az(i, n)));
  endtask

  task automatic test_rows();
    int base;
    watchdog_cycles = 700_000;
    power_up();
    dma_mode = 0;
    preload_blank(2, 40);
    mrd_gap_permille = 20;
    configure(4, 2, 0, 16'h2000, 16'h6000);
    play_scan(8, 6);

    // K from 4 to 2 at north, R fixed
    play_scan(8, 0, 2);
    wait_sweep(3);
    reg_write(REG_SWEEPS, 2);
    play_scan(8, 2);
    $display("K 4 to 2 at the next north");
    play_scan(8);

    // mwr_ready low until a word is dropped
    base = sweep_no;
    play_scan(4, 0, 3);
    wait_sweep(base + 2);
    wait_beat(1000);
    window_replaced = 0;
    mwr_hold = 1;
    wait_cycles(64);
    mwr_hold = 0;
    wait_cycles(100);
    $display("cycle %0d: %0d words replaced after 64 cycles of mwr_ready low", cycle, window_replaced);
    if (window_replaced == 0) fail("no word replaced after 64 cycles of mwr_ready low");
    play_scan(4, 3);

    // one sweep more, one sweep fewer
    play_scan(5);
    play_scan(3);
    base = sweep_no;
    play_scan(4, 0, 2);
    wait_sweep(base + 1);
    reg_write(REG_SWEEPS, 5);
    reg_write(REG_ROWS, 3);
    play_scan(4, 2);

    // K = 5 with seven sweeps a scan: on time
    $display("K 5, R 3 with seven sweeps a scan");
    play_scan(7);
    // north one sweep early: the crossing sweep closes row 1
    play_scan(7, 0, 6);
    push(row_sweep(1));
    play_scan(7, 1);
    // north one sweep late: row 2 of its own, then the crossing
    play_scan(7);
    push(row_sweep(3900));
    for (int i = 0; i < 2; i++) begin
      sweep_c s = row_sweep(scan_az(i, 7));
      quiet(s);
      push(s);
    end
    wait_idle(400);
    status_check("after the late north");

    rows_drop_idle();
    rows_north_one_sweep();
    min_words = 20 * CELLS;
  endtask

  // Short scans of two rows with R = 4. The read stream is held in the last sweep of
  // row 1, so that rows 2 and 3 are dropped after the north: at full rate with one
  // idle cycle before the last word of row 3, then at the next north with a word
  // every other cycle and random idle data.
  task automatic rows_drop_idle();
    longint base;
    int words;
    restart();
    preload_blank(4, 40);
    configure(2, 4, 0, 16'h2000, 16'h6000);
    base = model.sweep_index;
    push(new_sweep(3000, 40));
    for (int scan = 0; scan < 3; scan++) begin
      longint north = base + 2 + 4 * scan;
      push(new_sweep(10 + scan, 40));
      if (scan > 0) begin
        wait_sweep(north);
        mrd_pause = 0;
      end
      push(new_sweep(1000, 40));
      if (scan > 0) begin
        string how = (scan == 1) ? "one idle cycle in the drop" : "words every other cycle";
        wait_sweep(north + 1);
        words = open_row_words();
        $display("cycle %0d: row 0 holds %0d words at its second sweep, %s", cycle, words, how);
        if (words != CELLS)
          fail($sformatf("row 0 after a short scan holds %0d of 512 words at its second sweep, %s", words, how));
      end
      if (scan == 2) break;
      push(new_sweep(2000, 40));
      wait_sweep(north + 2);
      wait_beat(4000);
      mrd_pause = 1;
      if (scan == 0) begin
        mrd_idle_before = blank_word((40 + CELLS - 1) & 511, 3);
        mrd_idle_armed = 1;
      end else begin
        mrd_every_other = 1;
      end
      push(new_sweep(3000, 40));
    end
    wait_idle(400);
    if (mrd_idle_armed) fail("bench: no idle cycle before the last word of row 3");
    status_check("after idle cycles in dropped rows");
    mrd_every_other = 0;
  endtask

  // R from 2 to 1 at an early north, with north predicted at the north sweep, so
  // that the new scan's row 0 is one sweep and the sweep after it is not mapped.
  // Row 1 of the scan before arrives in the north sweep and is stale from the next
  // sweep start, ahead of the words of the next row 0.
  task automatic rows_north_one_sweep();
    longint base;
    restart();
    preload_blank(2, 40);
    whole_rows = 1;
    mrd_gap_permille = 20;
    configure(2, 2, 0, 16'h2000, 16'h6000);
    base = model.sweep_index;
    push(new_sweep(3000, 40));
    push(new_sweep(4, 40));
    push(new_sweep(1000, 40));
    wait_sweep(base + 2);
    reg_write(REG_ROWS, 1);
    push(new_sweep(2000, 40));
    push(new_sweep(0, 40));
    push(new_sweep(2048, 40));
    push(new_sweep(3000, 40));
    wait_sweep(base + 7);
    wait_beat(4000);
    $display("cycle %0d: %0d words of the next row 0 taken before it opens", cycle, model.nxt_count);
    if (model.nxt_row != 0 || model.nxt_count != CELLS)
      fail($sformatf("%0d of 512 words of the next row 0 taken by the end of the sweep after the north sweep",
                     (model.nxt_row == 0) ? model.nxt_count : 0));
    wait_idle(400);
    status_check("after a one-sweep row at north");
    whole_rows = 0;
  endtask

  // WRITE STALLS
  function automatic sweep_c stall_sweep(int i, int n);
    sweep_c s = new_sweep(scan_az(i % n, n), 300 + i / 9);
    add_clutter(s, 4000.0, 150.0, 0.3, 3);
    add_targets(s, i);
    return s;
  endfunction

  task automatic test_stall();
    int n = 4;
    int i = 0;
    int stall_lengths[7] = '{45, 58, 67, 76, 89, 98, 111};
    watchdog_cycles = 400_000;
    power_up();
    dma_mode = 0;
    preload_blank(2, 300);
    mrd_gap_permille = 20;
    plot_low_permille = 30;
    configure(2, 2, 1, 16'h1800, 16'h5000);
    random_targets(10, 6, 36);

    // C1: mwr_ready low for 200 cycles in the last sweep of a row
    for (; i < 2 + 2 * n; i++) push(stall_sweep(i + n - 2, n));
    wait_sweep(2 + 2 * n);
    wait_beat(1000);
    window_replaced = 0;
    mwr_hold = 1;
    wait_cycles(200);
    mwr_hold = 0;
    wait_cycles(200);
    $display("cycle %0d: 200 cycles of mwr_ready low replaced %0d words", cycle, window_replaced);
    if (window_replaced < 20 || window_replaced > 26)
      fail($sformatf("%0d words replaced after a 200-cycle stall", window_replaced));
    for (; i < 2 + 3 * n; i++) push(stall_sweep(i + n - 2, n));

    // short stalls of odd and even lengths in the next last sweep, each leaving
    // replacement words owed, so that every owed-word segment is used in turn
    wait_sweep(2 + 2 * n + 2);
    wait_beat(300);
    window_replaced = 0;
    foreach (stall_lengths[j]) begin
      mwr_hold = 1;
      wait_cycles(stall_lengths[j]);
      mwr_hold = 0;
      wait_cycles(150 + 7 * j);
    end
    $display("cycle %0d: %0d short stalls replaced %0d words", cycle, $size(stall_lengths), window_replaced);
    if (window_replaced < $size(stall_lengths))
      fail($sformatf("%0d words replaced after %0d short stalls", window_replaced, $size(stall_lengths)));
    wait_idle(100);
    status_check("after the 200-cycle stall");
    status_clear(MWR_DROPPED);

    // mwr_lost: more than 1,023 words owed
    for (; i < 2 + 4 * n + 1; i++) push(stall_sweep(i + n - 2, n));
    wait_sweep(2 + 4 * n + 1);
    wait_beat(4080);
    $display("cycle %0d: mwr_ready low for three rows", cycle);
    mwr_hold = 1;
    loss_allowed = 1;
    for (; i < 2 + 5 * n + 2; i++) push(stall_sweep(i + n - 2, n));
    wait_sweep(2 + 5 * n + 2);
    wait_beat(200);
    mwr_hold = 0;
    $display("cycle %0d: mwr_ready high again", cycle);
    for (; i < 2 + 6 * n; i++) push(stall_sweep(i + n - 2, n));
    wait_sweep(2 + 6 * n - 1);
    loss_allowed = 0;
    for (; i < 2 + 8 * n; i++) push(stall_sweep(i + n - 2, n));
    for (int j = 0; j < 2; j++) begin
      sweep_c s = new_sweep(scan_az(j, n), 300);
      quiet(s);
      push(s);
    end
    wait_idle(400);
    if (map_lost == 0) fail("no map word was lost after a stall of three rows");
    status_check("after the long stall");
    status_clear(MWR_LOST);
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");

    stall_short_scan();
    stall_fill_behind_fill();
    min_words = 7 * 2 * CELLS;
    min_plots = 5;
  endtask

  // A scan of four rows with R = 8, mwr_ready low from the last sweep of row 0 and
  // high only for the last 200 cycles of row 1 and the last 100 of row 2, so that
  // rows 1 to 3 lose words and every run of owed words is in use at the north.
  // mwr_lost is cleared between row 3 and the north, so that a word of rows 4 to 7
  // that is neither written nor flagged shows.
  task automatic stall_short_scan();
    longint base;
    int st;
    bit [15:0] rd;
    int replaced = map_replaced;
    int fillers = map_fillers;
    int lost = map_lost;
    int lost_fill = map_lost_fill;
    restart();
    gen_row = 0;
    gen_rows = 8;
    gen_offset.delete();
    gen_default_offset = 300;
    dma_mode = 1;
    configure(2, 8, 0);
    base = model.sweep_index;
    push(new_sweep(3000, 300));
    push(new_sweep(10, 300));
    push(new_sweep(400, 300));
    wait_sweep(base + 3);
    mwr_hold = 1;
    loss_allowed = 1;
    push(new_sweep(800, 300));
    push(new_sweep(1200, 300));
    wait_sweep(base + 5);
    push(new_sweep(1600, 300));
    push(new_sweep(2000, 300));
    wait_beat(BEATS - 200);
    mwr_hold = 0;
    wait_cycles(200);
    mwr_hold = 1;
    wait_sweep(base + 7);
    push(new_sweep(2400, 300));
    push(new_sweep(2800, 300));
    wait_beat(BEATS - 100);
    mwr_hold = 0;
    wait_cycles(100);
    mwr_hold = 1;
    wait_idle(50);
    lost_cleared_at = cycle;
    reg_write(REG_STATUS, 16'(1 << MWR_LOST));
    push(new_sweep(20, 300));
    push(new_sweep(400, 300));
    wait_sweep(base + 10);
    wait_beat(200);
    mwr_hold = 0;
    wait_idle(400);
    loss_allowed = 0;
    lost_cleared_at = -1;
    $display("short scan under stalls: %0d words replaced, %0d lost, rows 4 to 7 %0d written and %0d lost",
             map_replaced - replaced, map_lost - lost, map_fillers - fillers, map_lost_fill - lost_fill);
    ring_access(REG_STATUS, 0, 0, st, rd);
    if (map_lost_fill > lost_fill && !rd[MWR_LOST])
      fail($sformatf("%0d words of rows 4 to 7 neither written nor flagged with mwr_lost", map_lost_fill - lost_fill));
    status_check("after a short scan with every owed run in use");
  endtask

  // Three scans of one sweep with R = 2 and the read stream held, mwr_ready low
  // from the end of the first scan into the third. The second scan ends short
  // while row 1 of the first is still owed, so its own row 1 is lost with
  // mwr_lost, and row 1 of the first scan is still written in full.
  task automatic stall_fill_behind_fill();
    longint base;
    int fillers;
    restart();
    mrd_pause = 1;
    configure(2, 2, 0);
    base = model.sweep_index;
    push(new_sweep(3000, 100));
    push(new_sweep(2000, 100));
    push(new_sweep(1000, 300));
    wait_sweep(base + 2);
    wait_beat(BEATS - 100);
    mwr_hold = 1;
    loss_allowed = 1;
    fillers = map_fillers;
    push(new_sweep(500, 200));
    wait_sweep(base + 4);
    // the second scan's row 1 is not owed
    model.lose_fill(model.scan_index - 1, cycle);
    wait_beat(100);
    mwr_hold = 0;
    wait_idle(400);
    loss_allowed = 0;
    $display("short scan behind owed rows: %0d words of the owed rows written", map_fillers - fillers);
    if (map_fillers - fillers != CELLS)
      fail($sformatf("%0d of 512 words written for the rows of the first short scan", map_fillers - fillers));
    status_check("after a short scan behind owed rows");
  endtask

  // OFFSET STEPS
  function automatic sweep_c offset_sweep(int az, int off, bit first, bit last);
    sweep_c s = new_sweep(az, off);
    if (first) begin
      put_run(s, 0, 3, 1000);
      put_run(s, 17, 22, 900);
      put_run(s, 40, 41, 800);
      put_run(s, 100, 112, 700);
    end
    if (last) begin
      put_run(s, 8100, 8104, 600);
      put_run(s, 8176, 8191, 1100);
    end
    return s;
  endfunction

  function automatic sweep_c wrap_sweep(int i, int n, int off);
    sweep_c s = new_sweep(scan_az(i % n, n), off);
    add_clutter(s, 3000.0, 40.0, 0.05, 0, 0);
    for (int k = 0; k < 12; k++) s.bin[16 * k + rnd_range(0, 15)] = 16'(3300);
    return s;
  endfunction

  task automatic test_offsets();
    int offs[12] = '{100, 100, 99, 99, 92, 92, 99, 99, 100, 100, 93, 93};
    int rows_off[6] = '{100, 99, 92, 99, 100, 93};
    int n = 4;
    int off;
    watchdog_cycles = 500_000;

    // R3: offset steps of -1, -7 and +7 between rows, targets in the first and last cells
    power_up();
    dma_mode = 1;
    gen_rows = 8;
    foreach (rows_off[r]) gen_offset[r] = rows_off[r];
    configure(2, 8, 1);
    push(new_sweep(3000, 100));
    for (int i = 0; i < 12; i++) push(offset_sweep(10 + i, offs[i], i % 2 == 0, i % 2 == 1));
    for (int i = 0; i < 3; i++) push(new_sweep(22 + i, 93));
    wait_idle(300);
    status_check("after the offset steps");
    if (plots_compared < 20) fail($sformatf("only %0d plots from the offset steps", plots_compared));
    min_plots = 20;

    // R8: strong near range, quiet far range, offset steps of -3 and +3 between scans
    dma_mode = 0;
    mrd_q.delete();
    set_rst(0);
    wait_cycles(4);
    set_rst(1);
    wait_cycles(8);
    preload_blank(2, 60);
    configure(2, 2, 1, 16'h2000, 16'h8000);
    off = 60;
    for (int i = 0; i < 2 + 5 * n; i++) begin
      if (i == 2 + 2 * n) off = 57;
      if (i == 2 + 4 * n) off = 60;
      push(wrap_sweep(i + n - 2, n, off));
    end
    begin
      sweep_c s = new_sweep(scan_az(0, n), 60);
      quiet(s);
      push(s);
    end
    wait_idle(400);
    status_check("after the wrap steps");

    offsets_one_sweep_rows();
    min_words = 5 * 2 * CELLS;
  endtask

  // North predicted at rows 2 and 3, so both are one sweep, against rows written at
  // offset 50. Row 3's word for column 50 is placed as row 3 opens, while the first
  // word of row 4, also column 50, waits as a later row.
  task automatic offsets_one_sweep_rows();
    int az[13] = '{3000, 0, 1, 1, 900, 1800, 2700, 3600, 4091, 4092, 4092, 4093, 0};
    int off[13] = '{50, 51, 51, 51, 50, 50, 50, 51, 52, 50, 50, 50, 50};
    restart();
    gen_row = 0;
    gen_rows = 6;
    gen_offset.delete();
    gen_default_offset = 50;
    dma_mode = 1;
    configure(3, 6, 0);
    foreach (az[i]) push(new_sweep(az[i], off[i]));
    wait_idle(300);
    status_check("after one-sweep rows");
  endtask

  // RUNS AND LABELS
  int az_next;

  function automatic sweep_c run_sweep();
    sweep_c s = new_sweep(az_next, 0);
    az_next++;
    return s;
  endfunction

  function automatic void comb(sweep_c s, int first_beat, int count, int x);
    for (int b = first_beat; b < first_beat + count; b++) s.bin[2 * b] = 16'(x);
  endfunction

  task automatic empties(int count);
    for (int i = 0; i < count; i++) push(run_sweep());
  endtask

  task automatic test_runs();
    sweep_c s;
    int base;
    watchdog_cycles = 500_000;
    power_up();
    dma_mode = 1;
    gen_rows = 16;
    configure(4, 16, 1);
    push(new_sweep(3000, 0));
    az_next = 10;

    // R4: a run every beat for 512 beats, three sweeps in the same places
    for (int i = 0; i < 3; i++) begin
      s = run_sweep();
      comb(s, 1000, 512, 500 + 100 * i);
      push(s);
    end
    empties(2);

    // R4: 512 components bridged by one run, then a dense sweep
    s = run_sweep();
    comb(s, 2048, 512, 400);
    push(s);
    s = run_sweep();
    put_run(s, 4096, 5119, 300);
    push(s);
    s = run_sweep();
    comb(s, 2048, 512, 700);
    push(s);
    empties(2);

    // R4: sustained dense detections
    for (int i = 0; i < 6; i++) begin
      int pos = rnd_range(0, 30);
      int count = 0;
      s = run_sweep();
      while (pos < 8180 && count < 150) begin
        int width = rnd_range(1, 6);
        put_run(s, pos, pos + width - 1, rnd_range(100, 3000));
        pos += width + rnd_range(2, 80);
        count++;
      end
      push(s);
    end
    empties(2);

    // C3: two sweeps with 512 runs in their last 512 beats, then 511 runs in the first 511 beats.
    // The runs of n-1 and n hang under one component so that n+1 needs no more than 512 labels.
    s = run_sweep();
    put_run(s, 7168, 8191, 250);
    push(s);
    for (int i = 0; i < 2; i++) begin
      s = run_sweep();
      comb(s, 3584, 512, 600 + i);
      push(s);
    end
    s = run_sweep();
    comb(s, 0, 511, 650);
    push(s);
    empties(2);

    // C4: component T with 256 runs, isolated runs S before each, joined run by run
    s = run_sweep();
    put_run(s, 0, 8191, 90);
    push(s);
    s = run_sweep();
    for (int i = 0; i < 256; i++) put_run(s, 32 * i + 16, 32 * i + 19, 500);
    push(s);
    s = run_sweep();
    for (int i = 0; i < 256; i++) begin
      put_run(s, 32 * i + 16, 32 * i + 19, 510);
      put_run(s, 32 * i + 10, 32 * i + 12, 520 + i);
    end
    push(s);
    s = run_sweep();
    for (int i = 0; i < 256; i++) put_run(s, 32 * i + 10, 32 * i + 19, 530);
    push(s);
    empties(2);

    // R11: exactly 512 labels across two sweeps
    base = sweep_no;
    s = run_sweep();
    comb(s, 1000, 300, 800);
    push(s);
    for (int i = 0; i < 3; i++) begin
      s = run_sweep();
      comb(s, 2000, 212, 810 + i);
      push(s);
    end
    empties(2);
    wait_sweep(base + 3);
    while (count_group(base + 2) > 0) @(posedge clk);
    wait_cycles(50);
    if (model.sweep_index > base + 4) fail("bench: labels read too late");
    reg_check(REG_LABELS);

    // R11: 513 labels, the last run dropped
    s = run_sweep();
    comb(s, 1000, 300, 820);
    push(s);
    s = run_sweep();
    comb(s, 2000, 213, 830);
    push(s);
    empties(2);
    wait_idle(300);
    status_check("after 513 labels");
    status_clear(LABELS_FULL);
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    if (model.runs_no_label != 1) fail($sformatf("%0d runs without a label, 1 expected", model.runs_no_label));
    min_plots = 1000;
    min_words = 8 * CELLS;
  endtask

  // CENTROIDS
  task automatic test_centroid();
    sweep_c s;
    int sat_az[9] = '{70, 80, 90, 100, 110, 120, 5, 15, 25};
    watchdog_cycles = 400_000;
    power_up();
    dma_mode = 1;
    gen_rows = 4;
    configure(2, 4, 1);
    push(new_sweep(3000, 0));
    push(new_sweep(1000, 0));
    push(new_sweep(2000, 0));
    push(new_sweep(3000, 0));
    push(new_sweep(4082, 0));
    push(new_sweep(4086, 0));

    // R9: X from azimuth 4090, Y from 2, joined by a run at 10
    s = new_sweep(4090, 0);
    put_run(s, 1000, 1006, 400);
    push(s);
    s = new_sweep(4094, 0);
    put_run(s, 1001, 1007, 500);
    push(s);
    s = new_sweep(2, 0);
    put_run(s, 1002, 1008, 450);
    put_run(s, 1020, 1026, 300);
    push(s);
    s = new_sweep(6, 0);
    put_run(s, 1003, 1009, 350);
    put_run(s, 1021, 1027, 320);
    push(s);
    s = new_sweep(10, 0);
    put_run(s, 1004, 1024, 200);
    push(s);
    push(new_sweep(14, 0));

    // C2: B from 95 and A from 100, met A first; R9: D from 100 and E from 105
    s = new_sweep(95, 0);
    put_run(s, 3000, 3004, 100);
    push(s);
    s = new_sweep(100, 0);
    put_run(s, 3000, 3004, 100);
    put_run(s, 2980, 2984, 200);
    put_run(s, 5000, 5003, 250);
    push(s);
    s = new_sweep(105, 0);
    put_run(s, 2980, 3004, 120);
    put_run(s, 5000, 5003, 260);
    put_run(s, 5010, 5013, 270);
    push(s);
    s = new_sweep(110, 0);
    put_run(s, 5000, 5013, 150);
    push(s);
    push(new_sweep(50, 0));
    push(new_sweep(60, 0));

    // saturated sums over nine full sweeps
    foreach (sat_az[i]) begin
      s = new_sweep(sat_az[i], 0);
      put_run(s, 0, 8191, 65535);
      push(s);
    end
    push(new_sweep(35, 0));

    // A stored run label that stops being a root after its run was added: L's
    // label goes under T, which has the higher rank, and the run at 110 of the
    // next sweep must find the root of L's old run through u_parent.
    s = new_sweep(45, 0);
    put_run(s, 100, 3100, 300);
    put_run(s, 3200, 3250, 400);
    put_run(s, 3300, 3350, 500);
    push(s);
    s = new_sweep(55, 0);
    put_run(s, 100, 120, 310);
    put_run(s, 3000, 3100, 320);
    put_run(s, 3200, 3350, 410);
    push(s);
    s = new_sweep(65, 0);
    put_run(s, 100, 120, 330);
    put_run(s, 200, 260, 340);
    put_run(s, 3050, 3220, 350);
    push(s);
    s = new_sweep(75, 0);
    put_run(s, 110, 230, 360);
    push(s);
    push(new_sweep(85, 0));
    push(new_sweep(95, 0));
    wait_idle(300);
    status_check("after the centroids");
    status_clear(SUM_SATURATED);
    if (plots_saturated != 1) fail($sformatf("%0d saturated plots, 1 expected", plots_saturated));
    min_plots = 4;
    min_words = 8 * CELLS;
  endtask

  // From reset with both thresholds at 200, R = 4 and K = 2
  task automatic labels_start();
    watchdog_cycles = cycle + 200_000;
    power_up();
    gen_mean = 267;
    gen_square = 71289;
    dma_mode = 1;
    gen_rows = 4;
    configure(2, 4, 1);
    push(new_sweep(3000, 0));
  endtask

  // LABELS AND FINDS
  // Starts from reset, so that the free-label queue offers the lowest labels
  // and component Z (bins 3500) holds label 0 throughout.
  task automatic test_labels();
    sweep_c s;
    labels_start();

    // X is two components joined at 1008, so its root has the higher rank.
    // At 1012 the run at 900 is added under Y's label before the run at 1990
    // joins Y to X, which leaves that stored label under X's root. At 1016
    // both runs on it need a find, the second one while X's root is held,
    // and Z's run that follows must still go to Z.
    s = new_sweep(1000, 0);
    put_run(s, 3500, 3510, 900);
    push(s);
    s = new_sweep(1004, 0);
    put_run(s, 900, 2000, 300);
    put_run(s, 3000, 3010, 600);
    put_run(s, 3020, 3030, 610);
    put_run(s, 3500, 3510, 910);
    push(s);
    s = new_sweep(1008, 0);
    put_run(s, 900, 2000, 310);
    put_run(s, 2995, 3035, 620);
    put_run(s, 3501, 3511, 920);
    push(s);
    s = new_sweep(1012, 0);
    put_run(s, 900, 910, 500);
    put_run(s, 1990, 3000, 400);
    put_run(s, 3501, 3511, 930);
    for (int i = 0; i < 3; i++) put_run(s, 5000 + 20 * i, 5005 + 20 * i, 450);
    push(s);
    s = new_sweep(1016, 0);
    put_run(s, 900, 903, 700);
    put_run(s, 906, 910, 800);
    put_run(s, 3502, 3512, 940);
    push(s);

    // The label merged in the processing of 1008 is free once the processing
    // of 1012 has ended. All six runs of 1012 were added before the walker
    // read them back, so no race may hold the label longer.
    wait_sweep(sweep_no);
    wait_beat(1000);
    reg_check(REG_LABELS);

    // The third run of 1020 ends on the last bin. At 1024 one run meets it
    // by its first bin alone, and the run just before meets nothing.
    s = new_sweep(1020, 0);
    put_run(s, 100, 110, 300);
    put_run(s, 200, 210, 310);
    put_run(s, 4096, 8191, 320);
    push(s);
    s = new_sweep(1024, 0);
    put_run(s, 3600, 3610, 600);
    put_run(s, 4096, 4096, 700);
    push(s);
    push(new_sweep(1028, 0));
    push(new_sweep(5, 0));
    wait_idle(300);
    status_check("after the label scenarios");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    merge_bursts();
    merge_in_flight();
    min_plots = 9 + 321 + 257 + 4;
    min_words = 8 * CELLS;
  endtask

  // A merge that names a component through a label linked earlier in the
  // same burst needs a find, about five cycles, and such merges every ten
  // beats among links every two beats fill the merge queue, so that most of
  // the burst is spilled.
  task automatic revisits_at(int base, bit continued = 0);
    sweep_c s;
    labels_start();

    // 51 groups of 20 bins: a U-shaped component whose ends hold a row of
    // eight single-bin runs, then runs that join them in pairs, the U with the
    // first and the last
    s = new_sweep(5, 0);
    for (int g = 0; g < 51; g++) put_run(s, base + 20 * g + 2, base + 20 * g + 16, 2500);
    push(s);
    s = new_sweep(9, 0);
    for (int g = 0; g < 51; g++) begin
      put_run(s, base + 20 * g + 2, base + 20 * g + 2, 2600);
      put_run(s, base + 20 * g + 16, base + 20 * g + 16, 2600);
    end
    push(s);
    s = new_sweep(13, 0);
    for (int g = 0; g < 51; g++) for (int i = 0; i < 10; i++) put_run(s, base + 20 * g + 2 * i, base + 20 * g + 2 * i, 2800);
    push(s);
    s = new_sweep(17, 0);
    for (int g = 0; g < 51; g++) for (int i = 0; i < 5; i++) put_run(s, base + 20 * g + 4 * i, base + 20 * g + 4 * i + 2, 3100);
    if (continued) put_run(s, 0, 1020, 2000);
    push(s);
    s = new_sweep(21, 0);
    if (continued) for (int i = 0; i < 500; i++) put_run(s, 2 * i, 2 * i, 2200);
    push(s);
    push(new_sweep(25, 0));
    if (continued) push(new_sweep(29, 0));
    wait_idle(300);
    status_check("after the revisits");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    min_plots = 4 * 51 + int'(continued);
    min_words = 3 * CELLS;
  endtask

  task automatic test_revisits();
    revisits_at(0);
  endtask

  // The same at the end of the sweep, so that merges are still spilled when the
  // next sweep starts
  task automatic test_late_revisits();
    revisits_at(8192 - 20 * 51);
  endtask

  // The late burst again, now with a run at bins 0 to 1,020 in its last sweep
  // that a single bin every beat continues in the next sweep from its first
  // beat, while the spilled merges of the burst are still waiting
  task automatic test_late_revisits_continued();
    revisits_at(7168, 1);
  endtask

  // A bridge over 480 single-bin runs in the last 960 bins, which brings a
  // merge every beat, and a run at bins 0 to 1,020 that a single bin every beat
  // continues in the next sweep
  task automatic test_late_bridge();
    sweep_c s;
    int first = 8192 - 2 * 480;
    labels_start();
    s = new_sweep(5, 0);
    for (int i = 0; i < 480; i++) put_run(s, first + 2 * i, first + 2 * i, 2500);
    push(s);
    s = new_sweep(9, 0);
    put_run(s, 0, 1020, 2000);
    put_run(s, first, 8191, 2600);
    push(s);
    s = new_sweep(13, 0);
    for (int i = 0; i < 500; i++) put_run(s, 2 * i, 2 * i, 2200);
    push(s);
    push(new_sweep(17, 0));
    push(new_sweep(21, 0));
    wait_idle(300);
    status_check("after the late bridge");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    min_plots = 2;
    min_words = 3 * CELLS;
  endtask

  // 100 nested U-shaped components U_j, each with its left arm beside a rank-1
  // component X_j. The bases come every other sweep, the innermost last. In the
  // last sweep the left arms are joined to the X_j, each by a run of its own or
  // all by one bridge, and then one bridge crosses the right arms, so that every
  // merge of that bridge names a label that lost earlier in the same sweep.
  task automatic nested_us(bit one_bridge);
    sweep_c s;
    int k = 100;
    int az = 5;
    int sweeps = 2 * k + 4;
    int right = 6 * k + 2;
    labels_start();
    watchdog_cycles = cycle + 1_000_000;
    for (int t = 0; t < sweeps; t++) begin
      s = new_sweep(az, 0);
      az = (az >= 33) ? 5 : az + 4;
      for (int j = 0; j < k; j++) begin
        int left_arm = 6 * j + 4;
        int right_arm = right + 2 * (k - 1 - j);
        if (t == 2 * j) begin
          put_run(s, left_arm, right_arm, 2500);
        end else if (t > 2 * j && t < sweeps - 1) begin
          put_run(s, left_arm, left_arm, 2500);
          put_run(s, right_arm, right_arm, 2500);
        end
        if (t == sweeps - 4) begin
          put_run(s, 6 * j, 6 * j, 2600);
          put_run(s, 6 * j + 2, 6 * j + 2, 2600);
        end
        if (t == sweeps - 3) put_run(s, 6 * j, 6 * j + 2, 2700);
        if (t == sweeps - 2) put_run(s, 6 * j, 6 * j, 2800);
        if (t == sweeps - 1 && !one_bridge) put_run(s, 6 * j, 6 * j + 4, 3000);
      end
      if (t == sweeps - 1) begin
        if (one_bridge) put_run(s, 0, 6 * k - 2, 3000);
        put_run(s, right, right + 2 * (k - 1), 3000);
      end
      push(s);
    end

    // STATUS ahead of the closure, whose plots differ once a merge is lost
    push(new_sweep(az, 0));
    wait_sweep(sweep_no);
    status_check("after the nested joins");
    az = (az >= 33) ? 5 : az + 4;
    push(new_sweep(az, 0));
    wait_idle(1500);
    status_check("at the end");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    min_plots = 1;
    min_words = 96 * CELLS;
  endtask

  // The right bridge's 99 merges each need a find and come one per beat
  task automatic test_nesting();
    nested_us(0);
  endtask

  // As nesting in one component, where the right bridge links nothing but needs 99 finds
  task automatic test_finds();
    nested_us(1);
  endtask

  // Merges that each name two components outside the held one, one every two
  // or three beats: pair joins, joins that name the loser of the link just
  // issued, and joins whose second root ranks higher.
  task automatic test_pairs();
    sweep_c s;
    labels_start();

    // 512 runs and labels in s, and 128 runs in s + 1 that each join a pair of
    // single-bin runs, one merge every other beat
    s = new_sweep(5, 0);
    for (int i = 0; i < 256; i++) put_run(s, 2 * i, 2 * i, 2800);
    for (int i = 0; i < 256; i++) put_run(s, 7680 + 2 * i, 7680 + 2 * i, 2900);
    push(s);
    s = new_sweep(9, 0);
    for (int i = 0; i < 128; i++) put_run(s, 4 * i, 4 * i + 2, 3100);
    push(s);

    // 80 groups of a single-bin run, a three-bin run and a single-bin run,
    // then runs that join the middle one with the left and then with the
    // right one, so that each second merge names the loser of the link
    // just issued. Alongside, 85 groups of a single-bin run S and a pair: the
    // pair is joined in the next sweep while S goes on, then runs join S with
    // the pair, whose root has the higher rank although it comes second.
    push(new_sweep(13, 0));
    s = new_sweep(17, 0);
    for (int u = 0; u < 80; u++) begin
      put_run(s, 2048 + 8 * u, 2048 + 8 * u, 2500);
      put_run(s, 2048 + 8 * u + 2, 2048 + 8 * u + 4, 2500);
      put_run(s, 2048 + 8 * u + 6, 2048 + 8 * u + 6, 2500);
    end
    push(s);
    s = new_sweep(21, 0);
    for (int u = 0; u < 80; u++) begin
      put_run(s, 2048 + 8 * u, 2048 + 8 * u + 2, 2700);
      put_run(s, 2048 + 8 * u + 4, 2048 + 8 * u + 6, 2700);
    end
    for (int u = 0; u < 85; u++) begin
      put_run(s, 4096 + 6 * u, 4096 + 6 * u, 2600);
      put_run(s, 4096 + 6 * u + 2, 4096 + 6 * u + 2, 2600);
      put_run(s, 4096 + 6 * u + 4, 4096 + 6 * u + 4, 2600);
    end
    push(s);
    s = new_sweep(25, 0);
    for (int u = 0; u < 85; u++) begin
      put_run(s, 4096 + 6 * u, 4096 + 6 * u, 2800);
      put_run(s, 4096 + 6 * u + 2, 4096 + 6 * u + 4, 2800);
    end
    push(s);
    s = new_sweep(29, 0);
    for (int u = 0; u < 85; u++) put_run(s, 4096 + 6 * u, 4096 + 6 * u + 2, 3000);
    push(s);
    push(new_sweep(33, 0));
    // the last components close after the closure scan that follows sweep 33
    wait_idle(1500);
    status_check("after the pair joins");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    min_plots = 384 + 80 + 85;
    min_words = 4 * CELLS;
  endtask

  // MERGE BURSTS
  // In every case sweep s ends with a run on every beat, so that the adds of its
  // last runs are still queued when the merges of sweep s + 1 begin.
  task automatic merge_bursts();
    sweep_c s;

    // one run of s + 1 bridges 180 components in its first 361 beats
    s = new_sweep(9, 0);
    for (int i = 0; i < 180; i++) put_run(s, 4 * i, 4 * i + 1, 3000);
    for (int i = 0; i < 320; i++) put_run(s, 7552 + 2 * i, 7552 + 2 * i, 3000);
    push(s);
    s = new_sweep(13, 0);
    put_run(s, 0, 720, 2000);
    push(s);
    push(new_sweep(17, 0));
    push(new_sweep(21, 0));

    // 512 runs and labels in s, and a chain in s + 1 whose runs each join two
    // neighbours, one merge every other beat
    s = new_sweep(25, 0);
    for (int i = 0; i < 256; i++) put_run(s, 4 * i, 4 * i + 2, 2500);
    for (int i = 0; i < 256; i++) put_run(s, 7680 + 2 * i, 7680 + 2 * i, 2600);
    push(s);
    s = new_sweep(29, 0);
    for (int i = 0; i < 255; i++) put_run(s, 4 * i + 2, 4 * i + 4, 2700);
    push(s);
    push(new_sweep(33, 0));
    push(new_sweep(1, 0));
    wait_idle(300);
    status_check("after the merge bursts");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
  endtask

  // MERGE INTO A ROOT IN FLIGHT
  // In each group the third sweep holds runs X, Y, Z and X again, the two X runs
  // joined through the two sweeps before. The runs of the fourth sweep merge X
  // with Y, Y with Z and then Z with X, 2 to 5 beats after the merge of Z was
  // queued. Z then belongs to the held component only through the merge still in
  // flight, and X through the cache, so the last merge must change nothing.
  task automatic merge_in_flight();
    sweep_c s[4];
    foreach (s[i]) s[i] = new_sweep(40 + 4 * i, 0);
    for (int g = 0; g < 4; g++) begin
      int b = 2000 + 400 * g;
      int x = b + 22 + 2 * g;      // first bin of the second X run
      put_run(s[0], b, x + 4, 1000);
      put_run(s[1], b, b + 5, 1010);
      put_run(s[1], x, x + 4, 1020);
      put_run(s[2], b, b + 5, 1030);
      put_run(s[2], b + 8, b + 15, 1040);
      put_run(s[2], b + 18, x - 2, 1050);
      put_run(s[2], x, x + 4, 1060);
      put_run(s[3], b + 4, b + 9, 1070);
      put_run(s[3], b + 12, b + 18, 1080);
      put_run(s[3], b + 20, x, 1090);
    end
    foreach (s[i]) push(s[i]);
    push(new_sweep(56, 0));
    wait_idle(300);
    status_check("after merges into a root in flight");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
  endtask

  // REGISTERS, RING AND STATUS FLAGS
  // A short rst_n pulse lands after the write request rises and before the clk
  // side can acknowledge it. The request is still high for a few cycles after
  // the clk side leaves reset, which must not take it. The frame start is
  // chosen so that the first clk edge comes early after the ring edge that
  // raises the request, which leaves the most such cycles.
  task automatic clk_reset_in_request();
    int st;
    bit [15:0] rd;
    longint start = ring_cycle + 4;
    real raise_at;
    forever begin
      raise_at = ring_period_ns * real'(start + 6) - ring_period_ns / 2.0;
      if (period_ns - (raise_at - period_ns / 2.0 - period_ns * $floor((raise_at - period_ns / 2.0) / period_ns))
          < 0.7 * period_ns)
        break;
      start++;
    end
    $display("cycle %0d: rst_n pulse while a write request waits", cycle);
    fork
      ring_access(REG_ALPHA_SLOW, 1, 16'h1111, st, rd, 0, start);
      begin
        while (ring_cycle < start + 6) @(posedge clk);
        #(drive_delay);
        rst_n = 0;
        @(posedge clk);
        #(drive_delay);
        rst_n = 1;
      end
    join
    if (st != 1) fail($sformatf("write request cut by a clk reset answered %0d, busy expected", st));
    wait_cycles(10);
    reg_check(REG_ALPHA_SLOW);
  endtask

  // The node leaves ring reset two ring_clk edges after ring_rst_n rises, so a
  // frame whose first byte arrives at the second edge began in reset and is
  // dropped to its end.
  task automatic ring_reset_release_frame();
    bit [7:0] f[$];
    longint r;
    set_ring_rst(0);
    repeat (2) @(posedge ring_clk);
    set_ring_rst(1);
    r = ring_cycle;
    ring_tx.delete();
    f = '{8'h00, 8'h00, REG_ID, 8'h00, 8'h00};
    ring_send(f, r + 1);
    ring_quiet_check("a frame begun before the ring reset ended");
    reg_check(REG_CONTROL);
  endtask

  // RESET EDGES AT THE REGISTER BRIDGE
  // Ring edge c is the rising edge of ring_clk at which ring_cycle becomes c.
  function automatic real ring_edge_ns(longint c);
    return ring_period_ns * (real'(c) - 0.5);
  endfunction

  function automatic longint ring_edge_after(real t);
    return longint'($floor(t / ring_period_ns + 0.5)) + 1;
  endfunction

  // A shift of 0 lands in the time step of the edge itself.
  task automatic at_ring_edge(longint c, real shift);
    real t = ring_edge_ns(c) + shift;
    if (t > $realtime) #(t - $realtime);
  endtask

  function automatic real clk_edge_ns(longint n);
    return period_ns * (real'(n) - 0.5);
  endfunction

  task automatic at_clk_edge(longint n, real shift);
    real t = clk_edge_ns(n) + shift;
    if (t > $realtime) #(t - $realtime);
  endtask

  // Within 10 ps of an edge of the clock, where the monitor on the other edge
  // or the other clock's logic would race the reset in one time step.
  function automatic bit near_edge(real t, real period);
    real half = period / 2.0;
    real phase = t - half * $floor(t / half);
    return phase < 0.01 || phase > half - 0.01;
  endfunction

  // Judges the answer to an access whose last byte arrived at ring edge last,
  // against the node's view of rst_n: in reset from ring edge view_on (the
  // second after the fall) until the fourth after the rise, first_after being
  // the first edge after the rise.
  function automatic void judge_busy_edges(string what, longint last, longint view_on, longint first_after,
                                           int st);
    if (last > view_on && last <= first_after + 3 && st != 1)
      fail($sformatf("%s: last byte at ring edge %0d answered %0d, busy expected from edge %0d to %0d",
                     what, last, st, view_on + 1, first_after + 3));
    if (last >= first_after + 4 && st != 0)
      fail($sformatf("%s: last byte at ring edge %0d, edge %0d after rst_n rose, answered %0d, done expected",
                     what, last, last - first_after + 1, st));
  endfunction

  function automatic string answer_text(int st);
    case (st)
      0: return " done";
      1: return " busy";
      default: return $sformatf(" status %0d", st);
    endcase
  endfunction

  // An rst_n pulse of about one clk cycle falls shift ns from ring edge c, and
  // the last byte of a read of ID or a write of ALPHA_SLOW arrives at edge
  // c - lead. A negative lead cuts the frame, and larger leads reach the wait
  // for the clk side and then the response.
  task automatic access_across_pulse(input bit write, input int lead, input real shift, output int st);
    string     kind;
    bit [7:0]  addr = write ? REG_ALPHA_SLOW : REG_ID;
    bit [15:0] value = 16'h5000 + 16'(ring_cycle);
    bit [15:0] rd;
    bit [15:0] after;
    longint c = ring_cycle + 18;
    longint view_on;
    real t_rise;
    int st2;
    while (near_edge(ring_edge_ns(c) + shift, period_ns)) c++;
    fork
      ring_access(addr, write, value, st, rd, 0, c - lead - 5);
      begin
        at_ring_edge(c, shift);
        rst_n = 0;
        @(negedge clk);
        set_rst(1);
        t_rise = $realtime;
      end
    join
    if (st == 1 && !write && rd != 0)
      fail($sformatf("busy read of ID returned data %h", rd));
    if (st == 0 && !write && rd != BLOCK_ID)
      fail($sformatf("read of ID across an rst_n pulse returned %h", rd));
    if (st != 0 && st != 1)
      fail($sformatf("access across an rst_n pulse answered %0d", st));

    // A fall in the edge's own time step may be taken by that edge or the next.
    view_on = (shift < 0.0) ? c + 1 : c + 2;
    if (write) kind = "write";
    else kind = "read";
    judge_busy_edges($sformatf("%s across an rst_n pulse %0.1f ns from ring edge %0d", kind, shift, c),
                     c - lead, view_on, ring_edge_after(t_rise), st);

    // A busy write is not done, and a done one may have been undone by the reset.
    while (ring_cycle < ring_edge_after(t_rise) + 4) @(posedge clk);
    ring_access(REG_ALPHA_SLOW, 0, 0, st2, after);
    if (st2 != 0)
      fail($sformatf("read of ALPHA_SLOW after an rst_n pulse answered %0d", st2));
    else if (write && st == 1 && after != 16'h0800)
      fail($sformatf("write of ALPHA_SLOW answered busy across an rst_n pulse, register reads %h", after));
    else if (write && st == 0 && after != value && after != 16'h0800)
      fail($sformatf("write of %h to ALPHA_SLOW across an rst_n pulse, register reads %h", value, after));
    else if (!write && after != 16'h0800)
      fail($sformatf("ALPHA_SLOW after an rst_n pulse reads %h", after));
    model.write_reg(REG_ALPHA_SLOW, after);
  endtask

  // Finds the first clk edge from clk edge `from` whose drive time lies lo to hi
  // ns after a ring edge, and the first ring edge after that time.
  task automatic plan_clk_drive(input longint from, input real lo, input real hi,
                                output longint n, output longint first_after);
    n = from;
    forever begin
      real t = clk_edge_ns(n) + drive_delay;
      real phase = t - ring_edge_ns(ring_edge_after(t) - 1);
      if (phase >= lo && phase <= hi) begin
        first_after = ring_edge_after(t);
        return;
      end
      n++;
    end
  endtask

  // With rst_n low for long, a read of ID whose last byte arrives at ring edge
  // k after rst_n rises lo to hi ns after a ring edge.
  task automatic read_at_clk_release(input int k, input real lo, input real hi, output int st);
    bit [15:0] rd;
    longint n;
    longint first_after;
    longint fall_after;
    set_rst(0);
    fall_after = ring_edge_after($realtime);
    repeat (5) @(posedge ring_clk);
    plan_clk_drive(cycle + 80, lo, hi, n, first_after);
    fork
      ring_access(REG_ID, 0, 0, st, rd, 0, first_after + k - 6);
      begin
        at_clk_edge(n, drive_delay);
        rst_n = 1;
      end
    join
    if (!(st == 1 && rd == 0) && !(st == 0 && rd == BLOCK_ID))
      fail($sformatf("read of ID as rst_n rises: status %0d data %h", st, rd));
    judge_busy_edges($sformatf("read of ID, rst_n rising %0.1f to %0.1f ns after a ring edge", lo, hi),
                     first_after + k - 1, fall_after + 1, first_after, st);
    while (ring_cycle < first_after + 4) @(posedge clk);
    reg_check(REG_SWEEPS);
  endtask

  // Sets mrd_discarded, sweep_short and ring_collision.
  task automatic set_three_flags();
    bit [7:0] f[$];
    sweep_c s = new_sweep(0, 0);
    s.length = 12;
    s.extra_marker = 6;
    sweep_q.push_back(s);
    inject_q.push_back(blank_word(0, 12));
    while (inject_q.size() > 0) @(posedge clk);
    f = '{8'h00, 8'h00, REG_ID, 8'h00, 8'h00};
    ring_send(f);
    while (!ring_out_frame) @(posedge clk);
    f = '{8'h02, 8'h00, 8'h01, 8'h02, 8'h03};
    ring_send(f);
    while (!(resp_q.size() > 0)) @(posedge clk);
    resp_q.delete();
    ring_quiet_check("a colliding frame");
    wait_idle(0);
    model.set_flag(RING_COLLISION, cycle, "frame during a response");
  endtask

  // A STATUS write that clears three flags, with ring_rst_n falling shift ns
  // from clk edge n, counted from the first clk edge after the ring edge of the
  // write's last byte. The write is done or not, so the flags go together.
  task automatic ring_reset_at_status_write(input int n, input real shift, output bit cleared);
    bit [12:0] three = 13'((1 << MRD_DISCARDED) | (1 << SWEEP_SHORT) | (1 << RING_COLLISION));
    bit [7:0]  f[$];
    longint    last;
    longint    first;
    int        st;
    bit [15:0] rd;
    set_three_flags();
    status_check("before a write cut by ring_rst_n");
    last = ring_cycle + 8;
    forever begin
      first = longint'($ceil(ring_edge_ns(last) / period_ns + 0.5));
      if (!near_edge(clk_edge_ns(first + n) + shift, ring_period_ns)) break;
      last++;
    end
    f = '{8'h00, 8'h80, REG_STATUS, 8'(three >> 8), 8'(three)};
    ring_send(f, last - 5);
    at_clk_edge(first + n, shift);
    ring_rst_n = 0;
    at_ring_edge(ring_cycle + 2, 0.2 * ring_period_ns);
    ring_rst_n = 1;
    ring_tx.delete();
    ring_access(REG_STATUS, 0, 0, st, rd, 0, ring_cycle + 3);
    cleared = (rd[12:0] & three) == 0;
    if (st != 0)
      fail($sformatf("STATUS read after a ring reset answered %0d", st));
    else if (!cleared && (rd[12:0] & three) != three)
      fail($sformatf("ring_rst_n %0.2f ns from clk edge %0d of a STATUS write: %s left of %s",
                     shift, n, flags_text(rd[12:0] & three), flags_text(three)));
    else if (((rd[12:0] ^ model.flags) & ~three) != 0)
      fail($sformatf("ring_rst_n at a STATUS write: flags %s besides the three, expected %s",
                     flags_text(rd[12:0] & ~three), flags_text(model.flags & ~three)));
    if (cleared) model.write_reg(REG_STATUS, 16'(three));
  endtask

  task automatic test_bridge();
    real ring_shifts[3] = '{0.0, 0.1, -1.0};
    real clk_shifts[3] = '{0.0, 0.05, -0.3};
    real rise_lo[3] = '{0.2, 20.0, ring_period_ns - 1.5};
    real rise_hi[3] = '{1.5, 30.0, ring_period_ns - 0.2};
    watchdog_cycles = 100_000;
    power_up();
    reg_write(REG_ALPHA_SLOW, 16'h2222);
    clk_reset_in_request();
    reg_write(REG_ALPHA_FAST, 16'h3333);
    reg_check(REG_ALPHA_FAST);

    // short rst_n pulses at every ring edge of a read and of a write
    for (int write = 0; write < 2; write++)
      foreach (ring_shifts[i]) begin
        string answers;
        if (write) answers = "write";
        else answers = "read";
        for (int lead = -6; lead <= 8; lead++) begin
          int st;
          access_across_pulse(write, lead, ring_shifts[i], st);
          answers = {answers, answer_text(st)};
        end
        $display("rst_n pulse %0.1f ns from ring edge c, %s with its last byte at c+6 to c-8",
                 ring_shifts[i], answers);
      end

    // reads as rst_n rises
    foreach (rise_lo[p]) begin
      string answers = "";
      for (int k = 1; k <= 6; k++) begin
        int st;
        read_at_clk_release(k, rise_lo[p], rise_hi[p], st);
        answers = {answers, answer_text(st)};
      end
      $display("read, rst_n rising %0.1f to %0.1f ns after a ring edge, last byte at edges 1 to 6 after:%s",
               rise_lo[p], rise_hi[p], answers);
    end

    // ring_rst_n at the clk edges around a STATUS write
    for (int n = 2; n <= 10; n++) begin
      string outcomes = "";
      foreach (clk_shifts[i]) begin
        bit cleared;
        ring_reset_at_status_write(n, clk_shifts[i], cleared);
        if (cleared) outcomes = {outcomes, " cleared"};
        else outcomes = {outcomes, " kept"};
      end
      $display("ring_rst_n at clk edge %0d of a STATUS write:%s", n, outcomes);
    end
    status_check("at the end");
  endtask

  task automatic test_status();
    bit [7:0] f[$];
    bit [7:0] r[$];
    bit [7:0] bad[5] = '{8'h09, 8'h3F, 8'h80, 8'hBF, 8'hFF};
    int st;
    bit [15:0] rd;
    sweep_c s;
    int base;
    int group;
    watchdog_cycles = 600_000;
    power_up();

    // reset values
    reg_expect(REG_ID, BLOCK_ID, " (ID)");
    for (int a = 1; a <= 8; a++) reg_check(8'(a));
    for (int i = 0; i < 64; i++) reg_check(REG_SHAPE + 8'(i));

    // every SHAPE entry keeps its own value
    for (int i = 0; i < 64; i++) reg_write(REG_SHAPE + 8'(i), 16'h0100 + 16'(i * 37));
    for (int i = 0; i < 64; i++) reg_check(REG_SHAPE + 8'(i));

    // stored values, limits and reserved bits
    begin
      int kv[8] = '{0, 1, 17, 31, 16'hFFE3, 16, 2, 9};
      int rv[4] = '{0, 16'hF005, 16'h0FFF, 7};
      foreach (kv[i]) begin
        reg_write(REG_SWEEPS, 16'(kv[i]));
        reg_check(REG_SWEEPS);
      end
      foreach (rv[i]) begin
        reg_write(REG_ROWS, 16'(rv[i]));
        reg_check(REG_ROWS);
      end
    end
    reg_write(REG_CONTROL, 16'hFFFE);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 16'hFFFF);
    reg_check(REG_CONTROL);
    reg_write(REG_ALPHA_SLOW, 16'hA5A5);
    reg_write(REG_ALPHA_FAST, 16'h5A5A);
    reg_write(REG_SHAPE, 16'h1234);
    reg_write(REG_SHAPE + 8'd31, 16'h0001);
    reg_write(REG_SHAPE + 8'd63, 16'hFEDC);
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_ID, 16'h0000);
    reg_write(REG_LABELS, 16'hFFFF);
    reg_write(REG_PLOTS, 16'hFFFF);
    foreach (bad[i]) begin
      ring_access(bad[i], 1, 16'h0001, st, rd);
      if (st != 2) fail($sformatf("write to missing register %h answered %0d", bad[i], st));
      ring_access(bad[i], 0, 0, st, rd);
      if (st != 2) fail($sformatf("read of missing register %h answered %0d", bad[i], st));
    end
    for (int a = 0; a <= 8; a++) reg_check(8'(a));
    reg_check(REG_SHAPE);
    reg_check(REG_SHAPE + 8'd31);
    reg_check(REG_SHAPE + 8'd63);

    // frames for other nodes, short and long frames
    f = '{8'h01, 8'h80, REG_CONTROL, 8'h00, 8'h00};
    ring_send(f);
    f = '{8'h7F, 8'h00, 8'h42, 8'h10, 8'h20, 8'h30, 8'h40};
    ring_send(f);
    f = '{8'h80, 8'h02, 8'h55, 8'h66, 8'h77};
    ring_send(f);
    f = '{8'h00, 8'h80, REG_CONTROL, 8'h00};
    ring_send(f);
    ring_quiet_check("frames for other nodes and a short frame");
    reg_check(REG_CONTROL);
    ring_access(REG_ALPHA_SLOW, 1, 16'h1357, st, rd, 3);
    if (st == 0) model.write_reg(REG_ALPHA_SLOW, 16'h1357);
    reg_check(REG_ALPHA_SLOW);
    if (frames_forwarded < 3) fail($sformatf("%0d frames forwarded, 3 sent", frames_forwarded));

    // a frame arriving while the node sends its response
    f = '{8'h00, 8'h00, REG_ID, 8'h00, 8'h00};
    ring_send(f);
    while (!(ring_out_frame)) @(posedge clk);
    f = '{8'h02, 8'h00, 8'h01, 8'h02, 8'h03};
    ring_send(f);
    while (!(resp_q.size() > 0)) @(posedge clk);
    r = resp_q.pop_front();
    if (r.size() != 5 || r[0] != 8'h80 || r[1] != 0 || r[2] != REG_ID || {r[3], r[4]} != BLOCK_ID)
      fail("ring: response disturbed by a colliding frame");
    ring_quiet_check("a colliding frame");
    if (frames_dropped != 1) fail("ring: colliding frame not dropped");
    model.flags[RING_COLLISION] = 1;
    status_check("after a collision");
    status_clear(RING_COLLISION);
    ring_reset_release_frame();

    // traffic for the map and plot flags
    reg_write(REG_SHAPE, 16'h0300);
    reg_write(REG_SHAPE + 8'd31, 16'h0300);
    reg_write(REG_SHAPE + 8'd63, 16'h0300);
    dma_mode = 1;
    gen_rows = 3;
    gen_default_offset = 5;
    configure(2, 3, 1);
    push(new_sweep(scan_az(5, 6), 5));

    // sweep_short, a late word and a duplicate word
    base = sweep_no;
    for (int i = 0; i < 6; i++) begin
      s = new_sweep(scan_az(i, 6), 5);
      if (i == 2) s.extra_marker = 1000;
      push(s);
    end
    wait_sweep(base + 2);
    wait_beat(3000);
    inject_q.push_back(make_word((10 + model.offset) & 511, model.cur_row, 1, 0, 80, 6400, 80, 6400));
    while (!(inject_q.size() == 0)) @(posedge clk);
    wait_cycles(50);
    inject_q.push_back(make_word((500 + model.offset) & 511, model.cur_row, 1, 0, 80, 6400, 80, 6400));
    wait_idle(100);
    status_check("after a short sweep and late and duplicate words");
    status_clear(SWEEP_SHORT);
    status_clear(MRD_LATE);
    status_clear(MRD_DISCARDED);

    // scan_long then scan_short
    for (int i = 0; i < 8; i++) push(new_sweep(scan_az(i, 8), 5));
    wait_idle(100);
    status_check("after a long scan");
    status_clear(SCAN_LONG);
    for (int i = 0; i < 4; i++) push(new_sweep(scan_az(i, 4), 5));
    for (int i = 0; i < 2; i++) push(new_sweep(scan_az(i, 6), 5));
    wait_idle(100);
    status_check("after a short scan");
    status_clear(SCAN_SHORT);

    // mwr_dropped, runs_dropped
    base = sweep_no;
    for (int i = 2; i < 6; i++) begin
      s = new_sweep(scan_az(i, 6), 5);
      if (i == 2) comb(s, 0, 520, 700);
      push(s);
    end
    wait_sweep(base + 2);
    wait_beat(2000);
    mwr_hold = 1;
    wait_cycles(100);
    mwr_hold = 0;
    wait_idle(100);
    status_check("after a stall and 520 runs");
    status_clear(MWR_DROPPED);
    status_clear(RUNS_DROPPED);

    // plot_dropped: ten plots close while plot_ready is low
    base = sweep_no;
    for (int i = 0; i < 4; i++) begin
      s = new_sweep(scan_az(i, 6), 5);
      if (i == 0) for (int j = 0; j < 10; j++) put_run(s, 500 * j + 100, 500 * j + 104, 900);
      push(s);
    end
    wait_sweep(base + 2);
    wait_beat(4000);
    plot_hold = 1;
    group = base + 2;
    wait_sweep(base + 3);
    wait_beat(3000);
    plot_hold = 0;
    wait_cycles(100);
    if (count_group(group) != 6)
      fail($sformatf("%0d of 10 plots left while plot_ready was low, 4 expected", 10 - count_group(group)));
    while (count_group(group) > 0) begin
      foreach (model.exp_plots[i])
        if (model.exp_plots[i].group == group) begin
          model.exp_plots.delete(i);
          break;
        end
      plots_dropped++;
    end
    model.flags[PLOT_DROPPED] = 1;
    wait_idle(100);
    status_check("after plots found the queue full");
    status_clear(PLOT_DROPPED);

    // stale words at full rate; a clear while the flag keeps being set
    base = sweep_no;
    for (int i = 4; i < 6; i++) push(new_sweep(scan_az(i, 6), 5));
    wait_sweep(base + 1);
    wait_beat(500);
    for (int i = 0; i < 1500; i++) inject_q.push_back(blank_word(i & 511, 12));
    wait_cycles(100);
    reg_write(REG_STATUS, 16'(1 << MRD_DISCARDED));
    model.flags[MRD_DISCARDED] = 1;
    while (!(inject_q.size() == 0)) @(posedge clk);
    wait_idle(100);
    status_check("after a clear during stale words");
    status_clear(MRD_DISCARDED);

    // no merge_dropped: a bridge in the first beats while the previous sweep is still processed
    base = sweep_no;
    s = new_sweep(scan_az(0, 6), 5);
    comb(s, 0, 256, 700);
    comb(s, 3840, 256, 700);
    push(s);
    s = new_sweep(scan_az(1, 6), 5);
    put_run(s, 0, 511, 700);
    push(s);
    for (int i = 2; i < 4; i++) push(new_sweep(scan_az(i, 6), 5));
    wait_idle(200);
    status_check("after a bridge in the first beats");

    // no merge_dropped: in each group of 20 bins a U-shaped component holds the
    // ends of a row of eight single-bin runs. The last sweep joins them in
    // pairs, one merge every two beats, and the fifth merge names the U again
    // through its other end, after its link with the first pair has landed,
    // so it needs a find. The burst outruns the merge queue.
    base = sweep_no;
    s = new_sweep(scan_az(4, 6), 5);
    for (int g = 0; g < 40; g++) put_run(s, 20 * g + 2, 20 * g + 16, 700);
    push(s);
    s = new_sweep(scan_az(5, 6), 5);
    for (int g = 0; g < 40; g++) begin
      put_run(s, 20 * g + 2, 20 * g + 2, 700);
      put_run(s, 20 * g + 16, 20 * g + 16, 700);
    end
    push(s);
    s = new_sweep(scan_az(0, 6), 5);
    for (int g = 0; g < 40; g++) for (int i = 0; i < 10; i++) put_run(s, 20 * g + 2 * i, 20 * g + 2 * i, 700);
    push(s);
    s = new_sweep(scan_az(1, 6), 5);
    for (int g = 0; g < 40; g++) for (int i = 0; i < 5; i++) put_run(s, 20 * g + 4 * i, 20 * g + 4 * i + 2, 700);
    push(s);
    for (int i = 2; i < 6; i++) push(new_sweep(scan_az(i, 6), 5));
    wait_idle(200);
    status_check("after the pair joins");
    status_check("at the end");
    reg_check(REG_LABELS);
    reg_expect(REG_PLOTS, 16'(plots_sent), " (PLOTS)");
    min_plots = 500;
    min_words = 10 * CELLS;
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // RUN
  int min_words, min_plots;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    show_causes = $test$plusargs("causes");
    if ($value$plusargs("trace_until=%d", trace_until)) ;
    if ($value$plusargs("verbose=%d", model.verbose)) ;
    model.literal_rows = $test$plusargs("literal_rows");
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    void'(rnd());
    drive_delay = period_ns * 0.2;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (test_name != "workload" && test_name != "resets" && test_name != "rows" && test_name != "stall" &&
        test_name != "offsets" && test_name != "runs" && test_name != "centroid" && test_name != "status" &&
        test_name != "bridge" && test_name != "labels" && test_name != "pairs" &&
        test_name != "nesting") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run has its own process, which keeps the generated code of each small.
  initial if (is_test("workload")) begin test_workload(); finish_run(); end
  initial if (is_test("resets")) begin test_resets(); finish_run(); end
  initial if (is_test("rows")) begin test_rows(); finish_run(); end
  initial if (is_test("stall")) begin test_stall(); finish_run(); end
  initial if (is_test("offsets")) begin test_offsets(); finish_run(); end
  initial if (is_test("runs")) begin test_runs(); finish_run(); end
  initial if (is_test("centroid")) begin test_centroid(); finish_run(); end
  initial if (is_test("status")) begin test_status(); finish_run(); end
  initial if (is_test("bridge")) begin test_bridge(); finish_run(); end
  initial if (is_test("labels")) begin test_labels(); finish_run(); end
  initial if (is_test("pairs")) begin test_pairs(); test_revisits(); test_late_revisits(); test_late_revisits_continued(); test_late_bridge(); finish_run(); end
  initial if (is_test("nesting")) begin test_nesting(); test_finds(); finish_run(); end

  function automatic bit is_test(string name);
    string t = "workload";
    void'($value$plusargs("test=%s", t));
    return t == name;
  endfunction

  task automatic finish_run();
    wait_cycles(200);
    if (model.exp_words.size() != 0) begin
      fail($sformatf("%0d map words never written, next %s", model.exp_words.size(),
                     word_text(model.exp_words[0].word)));
    end
    foreach (model.exp_plots[i])
      if (model.exp_plots[i].group < model.sweep_index) begin
        fail($sformatf("plot never sent: %s (closed after sweep %0d)", record_text(model.exp_plots[i].rec),
                       model.exp_plots[i].group));
        break;
      end
    $display("map words: %0d compared (%0d updated, %0d replacement, %0d uninitialized rows, %0d lost), %0d taken from the read stream",
             map_compared, map_real, map_replaced, map_fillers, map_lost, mrd_taken);
    $display("read stream: %0d stale, %0d dropped with short scans, %0d late, %0d duplicates",
             model.words_stale, model.words_dropped, model.words_late, model.words_dup);
    $display("plots: %0d compared (%0d saturated, %0d dropped, %0d not judged), runs %0d kept, %0d over the limit, %0d without a label, %0d merges",
             plots_compared, plots_saturated, plots_dropped, plots_ignored, model.runs_kept, model.runs_lost,
             model.runs_no_label, model.merges_total);
    $display("plots over a full turn of azimuth, centroid azimuth not compared: %0d", plots_azimuth_free);
    $display("ring: %0d frames forwarded (%0d bytes checked), %0d dropped", frames_forwarded,
             ring_bytes_checked, frames_dropped);
    $display("sweeps: %0d, most runs in a sweep %0d, most labels in use %0d",
             model.sweep_index, model.max_runs_sweep, model.max_in_use);
    if (map_compared < min_words) fail($sformatf("only %0d map words compared, at least %0d needed", map_compared, min_words));
    if (plots_compared < min_plots) fail($sformatf("only %0d plots compared, at least %0d needed", plots_compared, min_plots));
    if (latency_worst > 15) fail($sformatf("map latency %0d cycles, limit 15", latency_worst));
    if (model.errors + model.hazards + errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: bench %0d, model %0d, hazards %0d", errors, model.errors, model.hazards);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
