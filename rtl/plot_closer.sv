// Centroid divisions, plot record assembly, the plot queue and the extractor flags.
module plot_closer (
  input  logic         clk,
  input  logic         rst_n,

  // FEATURES OF A CLOSED COMPONENT
  input  logic         rec_valid,
  input  logic [31:0]  rec_amplitude,
  input  logic [45:0]  rec_range_moment,
  input  logic [43:0]  rec_azimuth_moment,
  input  logic [11:0]  rec_first_azimuth,
  input  logic [11:0]  rec_span,
  input  logic [12:0]  rec_range_first,
  input  logic [12:0]  rec_range_last,
  input  logic [7:0]   rec_runs,
  input  logic         rec_saturated,
  input  logic         rec_split,
  input  logic         rec_continued,
  output logic         closer_ready,

  // PLOT PORT
  output logic         plot_valid,
  input  logic         plot_ready,
  output logic [127:0] plot_data,

  // FLAGS
  input  logic         runs_dropped,
  input  logic         labels_full,
  input  logic         merge_dropped,
  output logic [4:0]   plot_flags,
  output logic         plot_sent
);

  // INPUT REGISTER
  // The divisor multiples and the long-division flags are formed in the
  // cycle after a record arrives.
  logic        in_valid;
  logic        in_prepared;
  logic [31:0] in_amplitude;
  logic [45:0] in_range_moment;
  logic [43:0] in_azimuth_moment;
  logic [11:0] in_first_azimuth;
  logic [11:0] in_span;
  logic [12:0] in_range_first;
  logic [12:0] in_range_last;
  logic [7:0]  in_runs;
  logic [2:0]  in_flags;          // saturated, split, continued
  logic [33:0] in_triple;
  logic        in_range_long;
  logic        in_azimuth_long;

  // DIVISION STAGE
  // The next record is loaded in the cycle of the last step, so a plot takes
  // eight cycles. The finished record's fields move to the result stage.
  logic        div_valid;
  logic [31:0] div_amplitude;
  logic [33:0] div_triple;
  logic [11:0] div_first_azimuth;
  logic [11:0] div_span;
  logic [12:0] div_range_first;
  logic [12:0] div_range_last;
  logic [7:0]  div_runs;
  logic [2:0]  div_flags;

  logic        res_valid;
  logic [31:0] res_amplitude;
  logic [11:0] res_first_azimuth;
  logic [11:0] res_span;
  logic [12:0] res_range_first;
  logic [12:0] res_range_last;
  logic [7:0]  res_runs;
  logic [2:0]  res_flags;

  logic        range_busy;
  logic        azimuth_busy;
  logic        range_last;
  logic        azimuth_last;
  logic [15:0] range_quotient;
  logic [15:0] azimuth_quotient;
  logic        done;
  logic        load;
  logic        finish;

  // The division is done when each divider is idle or in its last step.
  assign done         = div_valid & (~range_busy | range_last) & (~azimuth_busy | azimuth_last);
  assign load         = in_prepared & (~div_valid | done);
  assign finish       = res_valid;
  assign closer_ready = ~in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_prepared <= 1'b0;
      div_valid   <= 1'b0;
      res_valid   <= 1'b0;
    end else begin
      if (rec_valid) begin
        in_valid <= 1'b1;
      end else if (load) begin
        in_valid <= 1'b0;
      end
      in_prepared <= in_valid & ~load;
      if (load) begin
        div_valid <= 1'b1;
      end else if (done) begin
        div_valid <= 1'b0;
      end
      res_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      in_amplitude      <= rec_amplitude;
      in_range_moment   <= rec_range_moment;
      in_azimuth_moment <= rec_azimuth_moment;
      in_first_azimuth  <= rec_first_azimuth;
      in_span           <= rec_span;
      in_range_first    <= rec_range_first;
      in_range_last     <= rec_range_last;
      in_runs           <= rec_runs;
      in_flags          <= {rec_saturated, rec_split, rec_continued};
    end
    in_triple       <= {2'd0, in_amplitude} + {1'd0, in_amplitude, 1'b0};
    in_range_long   <= in_range_moment[45:14] >= in_amplitude;
    in_azimuth_long <= in_azimuth_moment[43:12] >= in_amplitude;
    if (load) begin
      div_amplitude     <= in_amplitude;
      div_triple        <= in_triple;
      div_first_azimuth <= in_first_azimuth;
      div_span          <= in_span;
      div_range_first   <= in_range_first;
      div_range_last    <= in_range_last;
      div_runs          <= in_runs;
      div_flags         <= in_flags;
    end
    if (done) begin
      res_amplitude     <= div_amplitude;
      res_first_azimuth <= div_first_azimuth;
      res_span          <= div_span;
      res_range_first   <= div_range_first;
      res_range_last    <= div_range_last;
      res_runs          <= div_runs;
      res_flags         <= div_flags;
    end
  end

  // DIVIDERS
  plot_divider u_range_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load),
    .long_division  (in_range_long),
    .dividend       ({in_range_moment, 2'd0}),
    .divisor        (div_amplitude),
    .divisor_triple (div_triple),
    .busy           (range_busy),
    .last           (range_last),
    .quotient       (range_quotient)
  );

  plot_divider u_azimuth_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load),
    .long_division  (in_azimuth_long),
    .dividend       ({in_azimuth_moment, 4'd0}),
    .divisor        (div_amplitude),
    .divisor_triple (div_triple),
    .busy           (azimuth_busy),
    .last           (azimuth_last),
    .quotient       (azimuth_quotient)
  );

  // RECORD
  logic [127:0] record;
  logic [15:0]  azimuth;

  assign azimuth = {res_first_azimuth, 4'd0} + azimuth_quotient;
  assign record  = {3'd0, res_flags[0], res_flags[1], res_flags[2], res_runs, res_span,
                    res_first_azimuth, res_range_last, res_range_first, res_amplitude,
                    azimuth, range_quotient};

  // PLOT QUEUE
  // The head entry drives the port directly.
  logic [127:0] queue_data [4];
  logic [2:0]   queue_count;
  logic         queue_pop;
  logic         queue_push;
  logic [2:0]   queue_level;

  assign queue_pop   = plot_valid & plot_ready;
  assign queue_level = queue_count - {2'd0, queue_pop};
  assign queue_push  = finish & (queue_level != 3'd4);
  assign plot_valid  = queue_count != 3'd0;
  assign plot_data   = queue_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_level + {2'd0, queue_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (queue_push & (queue_level == 3'(e))) begin
        queue_data[e] <= record;
      end else if (queue_pop & (e < 3)) begin
        queue_data[e] <= queue_data[(e + 1) % 4];
      end
    end
  end

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plot_flags <= 5'd0;
      plot_sent  <= 1'b0;
    end else begin
      plot_flags <= {finish & res_flags[2], finish & ~queue_push, merge_dropped, labels_full, runs_dropped};
      plot_sent  <= queue_pop;
    end
  end

endmodule
