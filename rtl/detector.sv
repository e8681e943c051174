// Comparison of each bin with the slow and fast thresholds of its column.
module detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_detect,
  input  logic         beat_valid,               // stage 2
  input  logic         beat_first,
  input  logic [11:0]  beat_index,
  input  logic [8:0]   beat_column,
  input  logic [31:0]  beat_data,
  input  logic         sweep_mapped,
  input  logic         sweep_row_last,
  input  logic [11:0]  sweep_azimuth,
  input  logic [511:0] column_valid,
  input  logic         columns_cleared,          // every valid bit clears at the next edge
  input  logic [8:0]   wrap_ow,
  input  logic         wrap_ow_valid,
  input  logic [8:0]   wrap_offset,
  input  logic         threshold_write,
  input  logic [8:0]   threshold_write_column,
  input  logic [31:0]  threshold_write_data,
  output logic         close_next,               // stage 4, a cell closes in the next cycle
  output logic [8:0]   close_next_column,
  output logic         close_old_valid,          // stage 6, the closed cell had a usable old word
  output logic         det_valid,                // stage 6
  output logic         det_first,
  output logic [11:0]  det_beat,
  output logic [1:0]   det_hit,
  output logic [31:0]  det_magnitude,
  output logic [11:0]  det_azimuth
);

  // BEAT PIPELINE
  logic        s3_valid;
  logic        s3_first;
  logic [11:0] s3_index;
  logic [31:0] s3_data;
  logic        s3_mapped;
  logic        s3_close;
  logic        s3_cell_start;
  logic        s4_valid;
  logic        s4_first;
  logic [11:0] s4_index;
  logic [31:0] s4_data;
  logic        s4_mapped;
  logic        s4_close;
  logic        s4_cell_start;
  logic        s4_detect;
  logic [8:0]  s4_column;
  logic        s5_valid;
  logic        s5_first;
  logic [11:0] s5_index;
  logic [31:0] s5_data;
  logic        s5_mapped;
  logic        s5_close;
  logic        s5_detect;
  logic [8:0]  s5_column;
  logic [8:0]  s3_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s3_valid <= beat_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first      <= beat_first;
    s3_index      <= beat_index;
    s3_data       <= beat_data;
    s3_mapped     <= sweep_mapped;
    s3_close      <= sweep_mapped & sweep_row_last & (beat_index[2:0] == 3'd7);
    s3_cell_start <= beat_index[2:0] == 3'd0;
    s3_column     <= beat_column;
    s4_first      <= s3_first;
    s4_index      <= s3_index;
    s4_data       <= s3_data;
    s4_mapped     <= s3_mapped;
    s4_close      <= s3_close;
    s4_cell_start <= s3_cell_start;
    s4_column     <= s3_column;
    s4_detect     <= cfg_detect;
    s5_first      <= s4_first;
    s5_index      <= s4_index;
    s5_data       <= s4_data;
    s5_mapped     <= s4_mapped;
    s5_close      <= s4_close;
    s5_column     <= s4_column;
    s5_detect     <= s4_detect;
  end

  assign close_next        = s4_valid & s4_close;
  assign close_next_column = s4_column;

  // THRESHOLD ROW
  // Read at the first beat of each cell. Writes from the prefetch are placed
  // by it in cycles without a read.
  logic        threshold_read;
  logic [31:0] threshold_read_data;

  assign threshold_read = beat_valid & (beat_index[2:0] == 3'd0);

  sram_512x32 u_thr_row (
    .clk        (clk),
    .select     (threshold_read | threshold_write),
    .write      (threshold_write & ~threshold_read),
    .address    (threshold_read ? beat_column : threshold_write_column),
    .write_data (threshold_write_data),
    .write_mask ({32{1'b1}}),
    .read_data  (threshold_read_data)
  );

  // CELL CONTEXT EVENTS
  logic close_now;
  logic write_hits_pending;
  logic close_hits_pending;
  logic write_hits_cell;
  logic close_hits_cell;
  logic snapshot_closed;

  // Pending: the cell whose threshold read is in flight. Cell: the cell whose
  // beats are compared now. Writes and closes after the read update both.
  logic [8:0]  pending_column;
  logic        pending_usable;
  logic        pending_override;
  logic [31:0] pending_thresholds;
  logic [8:0]  cell_column;
  logic        cell_usable;
  logic [31:0] cell_thresholds;

  assign close_now          = s5_valid & s5_close;
  assign write_hits_pending = threshold_write & (threshold_write_column == pending_column);
  assign close_hits_pending = close_now & (s5_column == pending_column);
  assign write_hits_cell    = threshold_write & (threshold_write_column == cell_column);
  assign close_hits_cell    = close_now & (s5_column == cell_column);
  assign snapshot_closed    = close_now & (s5_column == beat_column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_column     <= 9'd0;
      pending_usable     <= 1'b0;
      pending_override   <= 1'b0;
      pending_thresholds <= 32'd0;
    end else if (threshold_read) begin
      pending_column     <= beat_column;
      pending_usable     <= column_valid[beat_column] & ~snapshot_closed & ~columns_cleared;
      pending_override   <= 1'b0;
    end else if (write_hits_pending) begin
      pending_usable     <= 1'b1;
      pending_override   <= 1'b1;
      pending_thresholds <= threshold_write_data;
    end else if (close_hits_pending | columns_cleared) begin
      pending_usable     <= 1'b0;
      pending_override   <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_column     <= 9'd0;
      cell_usable     <= 1'b0;
      cell_thresholds <= 32'd0;
    end else if (s4_valid & s4_cell_start) begin
      cell_column     <= pending_column;
      cell_usable     <= (pending_usable | write_hits_pending) & ~close_hits_pending & ~columns_cleared;
      if (write_hits_pending | pending_override) begin
        cell_thresholds <= write_hits_pending ? threshold_write_data : pending_thresholds;
      end else begin
        cell_thresholds <= threshold_read_data;
      end
    end else if (write_hits_cell) begin
      cell_usable     <= 1'b1;
      cell_thresholds <= threshold_write_data;
    end else if (close_hits_cell | columns_cleared) begin
      cell_usable     <= 1'b0;
    end
  end

  // WRAPPED COLUMNS
  // A row opened at offset o whose words were written at offset ow has its
  // range cells shifted by d = o - ow, and the d columns that wrapped around
  // take no thresholds and no old word.
  logic [8:0] wrap_distance;
  logic [8:0] wrap_position;
  logic       wrapped;

  assign wrap_distance = wrap_offset - wrap_ow;
  assign wrap_position = cell_column - wrap_ow;
  assign wrapped       = wrap_ow_valid & (wrap_distance[8] ? (wrap_position >= wrap_distance) : (wrap_position < wrap_distance));

  // COMPARISON
  // Both threshold sources are compared at once, and the column match of a
  // write in this cycle only picks the result.
  function automatic logic [1:0] exceeds(input logic [31:0] data, input logic [31:0] thresholds);
    exceeds[0] = (data[15:0] > thresholds[15:0]) & (data[15:0] > thresholds[31:16]);
    exceeds[1] = (data[31:16] > thresholds[15:0]) & (data[31:16] > thresholds[31:16]);
  endfunction

  logic        usable_now;
  logic        compare_enable;
  logic [1:0]  hit_cell;
  logic [1:0]  hit_write;
  logic [1:0]  hit;

  assign usable_now     = (cell_usable | write_hits_cell) & ~wrapped;
  assign compare_enable = s5_valid & s5_mapped & s5_detect & usable_now;
  assign hit_cell       = exceeds(s5_data, cell_thresholds);
  assign hit_write      = exceeds(s5_data, threshold_write_data);
  assign hit            = {2{compare_enable}} & (write_hits_cell ? hit_write : hit_cell);

  // DETECTION STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid       <= 1'b0;
      det_first       <= 1'b0;
      det_hit         <= 2'd0;
      close_old_valid <= 1'b0;
    end else begin
      det_valid       <= s5_valid;
      det_first       <= s5_valid & s5_first;
      det_hit         <= hit;
      close_old_valid <= close_now & usable_now;
    end
  end

  always_ff @(posedge clk) begin
    det_beat      <= s5_index;
    det_magnitude <= s5_data;
    if (s5_valid & s5_first) begin
      det_azimuth <= sweep_azimuth;
    end
  end

endmodule
