// Forms runs of detected bins and passes each beat with its run state to the walker.
module run_builder (
  input  logic        clk,
  input  logic        rst_n,

  // DETECTION STREAM
  input  logic        det_valid,
  input  logic        det_first,
  input  logic [11:0] det_beat,
  input  logic [1:0]  det_hit,
  input  logic [31:0] det_magnitude,
  input  logic [11:0] det_azimuth,

  // BEAT STREAM TO THE WALKER
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [11:0] beat_index,
  output logic [1:0]  beat_hit,        // bins of a kept run
  output logic        beat_run_new,    // the kept run starts in this beat
  output logic        beat_run_end,    // the kept run ends in this beat
  output logic [12:0] run_start,
  output logic [12:0] run_end,
  output logic [28:0] run_amp,
  output logic [11:0] sweep_azimuth,

  output logic        runs_dropped
);

  localparam logic [9:0] MaxRuns = 10'd512;

  // HELD BEAT
  // A beat is held until the next one arrives, so that a run ending on the
  // upper bin is known to end when the beat is passed on.
  logic        held_valid;
  logic        held_first;
  logic [11:0] held_beat;
  logic [1:0]  held_hit;
  logic [16:0] held_pair;       // sum of the detected magnitudes of the beat
  logic [11:0] held_azimuth;

  logic held_last;
  logic emit;
  logic next_low_hit;
  logic emit_last;

  assign held_last    = held_beat == 12'd4095;
  assign emit         = held_valid & (held_last | det_valid);
  assign next_low_hit = det_valid & ~det_first & det_hit[0];
  assign emit_last    = held_last | (det_valid & det_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (det_valid) begin
      held_valid <= 1'b1;
    end else if (emit) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (det_valid) begin
      held_first     <= det_first;
      held_beat      <= det_beat;
      held_hit       <= det_hit;
      held_pair      <= (det_hit[0] ? {1'b0, det_magnitude[15:0]} : 17'd0)
                      + (det_hit[1] ? {1'b0, det_magnitude[31:16]} : 17'd0);
      held_azimuth   <= det_azimuth;
    end
  end

  // RUN STATE
  logic        upper_hit;     // upper bin of the previous beat of this sweep was detected
  logic [12:0] open_start;
  logic [28:0] open_amp;
  logic        open_kept;
  logic [9:0]  run_count;

  logic        continues;
  logic        starts;
  logic        ends;
  logic        kept;
  logic [12:0] low_bin;
  logic [12:0] start_bin;
  logic [12:0] end_bin;
  logic [28:0] amp_continued;
  logic [28:0] amp_sum;
  logic [9:0]  count_base;

  assign low_bin       = {held_beat, 1'b0};
  assign continues     = ~held_first & upper_hit & held_hit[0];
  assign starts        = (held_hit[0] & ~continues) | (~held_hit[0] & held_hit[1]);
  assign ends          = (held_hit[1] & ~(next_low_hit & ~emit_last)) | (held_hit[0] & ~held_hit[1]);
  assign start_bin     = held_hit[0] ? low_bin : low_bin + 13'd1;
  assign end_bin       = held_hit[1] ? low_bin + 13'd1 : low_bin;
  assign count_base    = held_first ? 10'd0 : run_count;
  assign kept          = starts ? (count_base < MaxRuns) : open_kept;
  assign amp_continued = open_amp + {12'd0, held_pair};
  assign amp_sum       = starts ? {12'd0, held_pair} : amp_continued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_hit <= 1'b0;
      open_kept <= 1'b0;
      run_count <= 10'd0;
    end else if (emit) begin
      upper_hit <= held_hit[1] & ~emit_last;
      if (starts) begin
        open_kept <= count_base < MaxRuns;
        run_count <= (count_base < MaxRuns) ? count_base + 10'd1 : count_base;
      end else if (held_first) begin
        run_count <= 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (starts) begin
        open_start <= start_bin;
      end
      open_amp <= amp_sum;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_first   <= 1'b0;
      beat_last    <= 1'b0;
      beat_hit     <= 2'b00;
      beat_run_new <= 1'b0;
      beat_run_end <= 1'b0;
      runs_dropped <= 1'b0;
    end else begin
      beat_valid   <= emit;
      beat_first   <= emit & held_first;
      beat_last    <= emit & emit_last;
      beat_hit     <= (emit & kept) ? held_hit : 2'b00;
      beat_run_new <= emit & kept & starts;
      beat_run_end <= emit & kept & ends;
      runs_dropped <= emit & starts & ~(count_base < MaxRuns);
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_index <= held_beat;
      run_start  <= starts ? start_bin : open_start;
      run_end    <= end_bin;
      run_amp    <= amp_sum;
      if (held_first) begin
        sweep_azimuth <= held_azimuth;
      end
    end
  end

endmodule
