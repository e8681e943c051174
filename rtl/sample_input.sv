// Sample port registers, beat counting and the row and scan sequencer.
module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_sweep,
  input  logic [31:0] smp_data,
  input  logic [11:0] smp_azimuth,
  input  logic [8:0]  smp_offset,
  input  logic [4:0]  cfg_sweeps,
  input  logic [11:0] cfg_rows,
  output logic        north,
  output logic [31:0] port_data,              // port register, stage 1
  output logic        read_slot_next,         // a first beat of a cell reaches stage 2 next cycle
  output logic        beat_valid,             // stage 2 from here on
  output logic        beat_first,
  output logic [11:0] beat_index,
  output logic [8:0]  beat_column,
  output logic [31:0] beat_data,
  output logic        sweep_mapped,
  output logic        sweep_row_first,
  output logic        sweep_row_last,
  output logic [11:0] sweep_row,
  output logic [8:0]  sweep_offset,
  output logic [11:0] sweep_azimuth,
  output logic [11:0] sweep_last_row_of_scan, // R - 1 as it stood at the sweep start
  output logic [11:0] sweep_next_row,         // stage 4 from here on
  output logic        sweep_drop_rows,
  output logic        fill_request,
  output logic [11:0] fill_rows,
  output logic [3:0]  fill_row,
  output logic [8:0]  fill_offset,
  output logic [2:0]  flag_set_map_input      // {sweep_short, scan_short, scan_long}
);

  // PORT REGISTERS
  logic        port_valid;
  logic        port_sweep;
  logic [11:0] port_azimuth;
  logic [8:0]  port_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sweep   <= smp_sweep;
    port_data    <= smp_data;
    port_azimuth <= smp_azimuth;
    port_offset  <= smp_offset;
  end

  // BEAT ACCEPTANCE
  logic [12:0] beat_count;    // beats taken in the current sweep, 4096 when complete
  logic        in_sweep;
  logic        sweep_open;
  logic        sweep_start;
  logic        accept;
  logic        short_marker;
  logic [11:0] index_now;

  assign sweep_open   = in_sweep & ~beat_count[12];
  assign sweep_start  = port_valid & port_sweep & ~sweep_open;
  assign accept       = sweep_start | (port_valid & sweep_open);
  assign short_marker = port_valid & port_sweep & sweep_open;
  assign index_now    = sweep_start ? 12'd0 : beat_count[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 13'd0;
      in_sweep   <= 1'b0;
    end else if (sweep_start) begin
      beat_count <= 13'd1;
      in_sweep   <= 1'b1;
    end else if (accept) begin
      beat_count <= beat_count + 13'd1;
    end
  end

  assign read_slot_next = accept & (index_now[2:0] == 3'd0);

  // ROW STATE
  logic        have_previous;
  logic [11:0] previous_azimuth;
  logic        in_scan;
  logic        row_open;
  logic        early_north;
  logic [11:0] row_number;
  logic [4:0]  row_sweeps;
  logic [8:0]  row_offset;

  // HEADER DECODE
  logic        crossing;
  logic [11:0] step;
  logic [12:0] predicted_sum;
  logic        predicted;
  logic [11:0] row_after;
  logic        row_fits;
  logic [4:0]  sweeps_joined;
  logic        count_reached;
  logic        decode_mapped;
  logic        decode_begin;
  logic        decode_north;
  logic        decode_last;
  logic [11:0] decode_row;
  logic        decode_long;
  logic        decode_short;

  assign crossing      = have_previous & (port_azimuth < previous_azimuth);
  assign step          = port_azimuth - previous_azimuth;
  assign predicted_sum = {1'b0, port_azimuth} + {1'b0, step};
  assign predicted     = have_previous & predicted_sum[12];
  assign row_after     = row_number + 12'd1;
  assign row_fits      = row_after < cfg_rows;
  assign sweeps_joined = row_sweeps + 5'd1;
  assign count_reached = sweeps_joined >= cfg_sweeps;

  always_comb begin
    decode_mapped = 1'b0;
    decode_begin  = 1'b0;
    decode_north  = 1'b0;
    decode_last   = 1'b0;
    decode_row    = row_number;
    decode_long   = 1'b0;
    if (row_open) begin
      decode_mapped = 1'b1;
      decode_last   = crossing | count_reached | predicted;
    end else if (crossing | early_north) begin
      decode_mapped = 1'b1;
      decode_begin  = 1'b1;
      decode_north  = 1'b1;
      decode_last   = predicted;
      decode_row    = 12'd0;
    end else if (in_scan & row_fits) begin
      decode_mapped = 1'b1;
      decode_begin  = 1'b1;
      decode_last   = predicted;
      decode_row    = row_after;
    end else begin
      decode_long   = in_scan;
    end
  end

  // The rows still owed by a scan that ends early use R of that scan, which
  // is still the active value in the cycle of the north pulse.
  assign decode_short = decode_north & in_scan & row_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous    <= 1'b0;
      previous_azimuth <= 12'd0;
      in_scan          <= 1'b0;
      row_open         <= 1'b0;
      early_north      <= 1'b0;
      row_number       <= 12'd0;
      row_sweeps       <= 5'd0;
      row_offset       <= 9'd0;
    end else if (sweep_start) begin
      have_previous    <= 1'b1;
      previous_azimuth <= port_azimuth;
      row_open         <= decode_mapped & ~decode_last;
      row_number       <= decode_row;
      if (decode_north) begin
        in_scan     <= 1'b1;
        early_north <= 1'b0;
      end else if (row_open & crossing) begin
        early_north <= 1'b1;
      end
      if (decode_begin) begin
        row_sweeps <= 5'd1;
        row_offset <= port_offset;
      end else if (row_open) begin
        row_sweeps <= sweeps_joined;
      end
    end
  end

  // STAGE 2 BEAT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_first <= sweep_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= index_now;
    beat_data  <= port_data;
    if (sweep_start) begin
      beat_column <= row_open ? row_offset : port_offset;
    end else begin
      beat_column <= beat_count[11:3] + row_offset;
    end
  end

  // STAGE 2 SWEEP
  logic sweep_crossed;    // crossed north with a row open

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_mapped           <= 1'b0;
      sweep_row_first        <= 1'b0;
      sweep_row_last         <= 1'b0;
      sweep_row              <= 12'd0;
      sweep_offset           <= 9'd0;
      sweep_azimuth          <= 12'd0;
      sweep_crossed          <= 1'b0;
      sweep_last_row_of_scan <= 12'd0;
      north                  <= 1'b0;
    end else begin
      north <= sweep_start & decode_north;
      if (sweep_start) begin
        sweep_mapped           <= decode_mapped;
        sweep_row_first        <= decode_begin;
        sweep_row_last         <= decode_last;
        sweep_row              <= decode_row;
        sweep_offset           <= decode_begin ? port_offset : row_offset;
        sweep_azimuth          <= port_azimuth;
        sweep_crossed          <= row_open & crossing;
        sweep_last_row_of_scan <= cfg_rows - 12'd1;
      end
    end
  end

  // NEXT ROW
  // Read R one cycle after the north pulse, when the new scan's value is active.
  logic [11:0] next_after;
  logic        next_fits;

  assign next_after = sweep_row + 12'd1;
  assign next_fits  = next_after < cfg_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_next_row  <= 12'd0;
      sweep_drop_rows <= 1'b0;
    end else begin
      sweep_next_row  <= (next_fits & ~sweep_crossed) ? next_after : 12'd0;
      sweep_drop_rows <= sweep_crossed & next_fits;
    end
  end

  // FILL OF A SHORT SCAN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_request <= 1'b0;
      fill_rows    <= 12'd0;
      fill_row     <= 4'd0;
      fill_offset  <= 9'd0;
    end else begin
      fill_request <= sweep_start & decode_short;
      if (sweep_start & decode_short) begin
        fill_rows   <= cfg_rows - row_after;
        fill_row    <= row_after[3:0];
        fill_offset <= row_offset;
      end
    end
  end

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_set_map_input <= 3'd0;
    end else begin
      flag_set_map_input[0] <= sweep_start & decode_long;
      flag_set_map_input[1] <= sweep_start & decode_short;
      flag_set_map_input[2] <= short_marker;
    end
  end

endmodule
