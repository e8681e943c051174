// Cell sums and sums of squares of each sweep, and their row totals per column.
module accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] port_data,        // stage 1
  input  logic        beat_valid,       // stage 2
  input  logic [11:0] beat_index,
  input  logic [8:0]  beat_column,
  input  logic [31:0] beat_data,
  input  logic        sweep_mapped,
  input  logic        sweep_row_first,
  input  logic        sweep_row_last,
  input  logic [11:0] sweep_row,
  input  logic [1:0]  det_hit,          // stage 6
  output logic        total_valid,      // stage 5, a cell closes
  output logic [23:0] total_sum,
  output logic [31:0] total_square,
  output logic [16:0] total_reciprocal, // (65536 + n/2) / n
  output logic [8:0]  total_column,
  output logic [8:0]  total_position,
  output logic [3:0]  total_row,
  output logic        total_hit         // stage 6
);

  // SQUARES
  logic [31:0] square_low;
  logic [31:0] square_high;

  pipelined_square u_square_low (
    .clk    (clk),
    .value  (port_data[15:0]),
    .square (square_low)
  );

  pipelined_square u_square_high (
    .clk    (clk),
    .value  (port_data[31:16]),
    .square (square_high)
  );

  // STAGE 3
  logic        s3_valid;
  logic        s3_first_phase;
  logic [16:0] s3_beat_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= beat_valid & sweep_mapped;
    end
  end

  always_ff @(posedge clk) begin
    s3_first_phase <= beat_index[2:0] == 3'd0;
    s3_beat_sum    <= {1'b0, beat_data[15:0]} + {1'b0, beat_data[31:16]};
  end

  // CELL SUMS
  logic [19:0] cell_sum;
  logic [27:0] cell_square;
  logic [24:0] beat_square;

  assign beat_square = {1'b0, square_low[31:8]} + {1'b0, square_high[31:8]};

  // The first beat of a cell selects after the adders, so that the wide
  // fan-out of s3_first_phase stays off the carry chains.
  logic [19:0] cell_sum_next;
  logic [27:0] cell_square_next;

  assign cell_sum_next    = cell_sum + {3'd0, s3_beat_sum};
  assign cell_square_next = cell_square + {3'd0, beat_square};

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      cell_sum    <= s3_first_phase ? {3'd0, s3_beat_sum} : cell_sum_next;
      cell_square <= s3_first_phase ? {3'd0, beat_square} : cell_square_next;
    end
  end

  // STAGE 2 TO 4 CONTROL
  logic       s3_read_phase;
  logic       s3_last_phase;
  logic       s3_row_first;
  logic       s3_row_last;
  logic [8:0] s3_column;
  logic [8:0] s3_position;
  logic [3:0] s3_row;
  logic       s4_valid;
  logic       s4_first_phase;
  logic       s4_read_phase;
  logic       s4_last_phase;
  logic       s4_row_first;
  logic       s4_row_last;
  logic [8:0] s4_column;
  logic [8:0] s4_position;
  logic [3:0] s4_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_read_phase  <= beat_index[2:0] == 3'd4;
    s3_last_phase  <= beat_index[2:0] == 3'd7;
    s3_row_first   <= sweep_row_first;
    s3_row_last    <= sweep_row_last;
    s3_column      <= beat_column;
    s3_position    <= beat_index[11:3];
    s3_row         <= sweep_row[3:0];
    s4_first_phase <= s3_first_phase;
    s4_read_phase  <= s3_read_phase;
    s4_last_phase  <= s3_last_phase;
    s4_row_first   <= s3_row_first;
    s4_row_last    <= s3_row_last;
    s4_column      <= s3_column;
    s4_position    <= s3_position;
    s4_row         <= s3_row;
  end

  // ROW MEMORY
  // Read at stage 2 of a cell's fifth beat and written at stage 6 of its last
  // beat. The next cell's read comes five beats later, so the two never meet
  // whatever the gaps between beats.
  logic        row_read;
  logic        row_write;
  logic [63:0] row_write_data;
  logic [63:0] row_read_data;

  assign row_read = beat_valid & sweep_mapped & ~sweep_row_first & (beat_index[2:0] == 3'd4);

  sram_512x64 u_acc_row (
    .clk        (clk),
    .select     (row_read | row_write),
    .write      (row_write),
    .address    (row_write ? total_column : beat_column),
    .write_data (row_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (row_read_data)
  );

  // EARLIER SWEEPS OF THE ROW
  logic [23:0] previous_sum;
  logic [31:0] previous_square;
  logic        previous_hit;
  logic [4:0]  previous_count;

  always_ff @(posedge clk) begin
    if (s4_valid & s4_read_phase) begin
      previous_sum    <= s4_row_first ? 24'd0 : row_read_data[23:0];
      previous_square <= s4_row_first ? 32'd0 : row_read_data[55:24];
      previous_hit    <= s4_row_first ? 1'b0 : row_read_data[56];
      previous_count  <= s4_row_first ? 5'd0 : row_read_data[61:57];
    end
  end

  // RECIPROCAL OF THE SAMPLE COUNT
  // rn = (65536 + n/2) / n, looked up here so that the update's first
  // multiplier stage starts from a register
  logic [4:0]  count_now;
  logic [16:0] reciprocal;
  logic [4:0]  total_count;

  assign count_now = previous_count + 5'd1;

  always_comb begin
    case (count_now)
      5'd1:    reciprocal = 17'd65536;
      5'd2:    reciprocal = 17'd32768;
      5'd3:    reciprocal = 17'd21845;
      5'd4:    reciprocal = 17'd16384;
      5'd5:    reciprocal = 17'd13107;
      5'd6:    reciprocal = 17'd10923;
      5'd7:    reciprocal = 17'd9362;
      5'd8:    reciprocal = 17'd8192;
      5'd9:    reciprocal = 17'd7282;
      5'd10:   reciprocal = 17'd6554;
      5'd11:   reciprocal = 17'd5958;
      5'd12:   reciprocal = 17'd5461;
      5'd13:   reciprocal = 17'd5041;
      5'd14:   reciprocal = 17'd4681;
      5'd15:   reciprocal = 17'd4369;
      5'd16:   reciprocal = 17'd4096;
      default: reciprocal = 17'd0;
    endcase
  end

  // ROW TOTALS
  logic s5_valid;
  logic s5_write;
  logic s5_first_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      s5_valid    <= 1'b0;
      s5_write    <= 1'b0;
    end else begin
      total_valid <= s4_valid & s4_last_phase & s4_row_last;
      s5_valid    <= s4_valid;
      s5_write    <= s4_valid & s4_last_phase & ~s4_row_last;
    end
  end

  always_ff @(posedge clk) begin
    s5_first_phase <= s4_first_phase;
    if (s4_valid & s4_last_phase) begin
      total_sum        <= previous_sum + {4'd0, cell_sum};
      total_square     <= previous_square + {4'd0, cell_square};
      total_count      <= count_now;
      total_reciprocal <= reciprocal;
      total_column     <= s4_column;
      total_position   <= s4_position;
      total_row        <= s4_row;
    end
  end

  // HITS OF THE ROW
  logic s6_valid;
  logic s6_write;
  logic s6_first_phase;
  logic cell_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_write <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_write <= s5_write;
    end
  end

  always_ff @(posedge clk) begin
    s6_first_phase <= s5_first_phase;
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      cell_hit <= (s6_first_phase ? 1'b0 : cell_hit) | (|det_hit);
    end
  end

  assign row_write      = s6_write;
  assign total_hit      = previous_hit | cell_hit | (|det_hit);
  assign row_write_data = {2'd0, total_count, total_hit, total_square, total_sum};

endmodule
