// Register file of the block, reached from the ring node through a request and acknowledge handshake.
module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_side_in_reset,
  input  logic        node_sees_reset,     // the ring node's view of rst_n, on ring_clk
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [7:0]  bridge_address,
  input  logic [15:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [15:0] bridge_read_data,
  output logic [1:0]  bridge_status,
  input  logic        collision_toggle,
  input  logic        test_enable,
  input  logic        north,
  output logic        cfg_detect,
  output logic [4:0]  cfg_sweeps,
  output logic [11:0] cfg_rows,
  output logic [15:0] cfg_alpha_slow,
  output logic [15:0] cfg_alpha_fast,
  input  logic [5:0]  shape_index_a,
  output logic [15:0] shape_factor_a,
  input  logic [5:0]  shape_index_b,
  output logic [15:0] shape_factor_b,
  input  logic [12:0] flag_set,        // bit 12 is ORed with the ring collision, tie it low
  input  logic [9:0]  labels_in_use,
  input  logic        plot_sent
);

  // CONSTANTS
  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0] ADDRESS_SWEEPS     = 8'h02;
  localparam logic [7:0] ADDRESS_ROWS       = 8'h03;
  localparam logic [7:0] ADDRESS_ALPHA_SLOW = 8'h04;
  localparam logic [7:0] ADDRESS_ALPHA_FAST = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h06;
  localparam logic [7:0] ADDRESS_LABELS     = 8'h07;
  localparam logic [7:0] ADDRESS_PLOTS      = 8'h08;

  localparam logic [15:0] BLOCK_ID            = 16'hC3D1;
  localparam logic        RESET_DETECT        = 1'b0;
  localparam logic [4:0]  RESET_SWEEPS        = 5'd4;
  localparam logic [11:0] RESET_ROWS          = 12'd256;
  localparam logic [15:0] RESET_ALPHA_SLOW    = 16'h0800;
  localparam logic [15:0] RESET_ALPHA_FAST    = 16'h4000;
  localparam logic [15:0] RESET_SHAPE         = 16'h0300;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // REQUEST SYNCHRONIZER
  logic request_synced;

  sync_bit u_request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (bridge_request),
    .synced (request_synced)
  );

  // RESET ECHO
  // After rst_n the side waits until the ring node has seen the reset and let
  // it go. The node sees the reset up to three ring_clk edges after rst_n falls,
  // later than this side leaves a short pulse, and a request that it raises in
  // that time is answered busy, so it must not be taken.
  logic node_reset_synced;
  logic node_saw_reset;

  sync_bit u_node_reset_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (node_sees_reset),
    .synced (node_reset_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_saw_reset <= 1'b0;
    end else if (node_reset_synced) begin
      node_saw_reset <= 1'b1;
    end
  end

  // HANDSHAKE
  // The side arms only after it has seen the request low, so a request left
  // high across a reset of either side is never taken twice.
  logic armed;
  logic access;
  logic write_access;

  assign access       = request_synced & armed & ~bridge_acknowledge & ~ring_side_in_reset;
  assign write_access = access & bridge_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed              <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else if (ring_side_in_reset) begin
      armed              <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      if (node_saw_reset & ~node_reset_synced & ~request_synced) begin
        armed <= 1'b1;
      end
      if (access) begin
        bridge_acknowledge <= 1'b1;
      end else if (!request_synced) begin
        bridge_acknowledge <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  logic select_control;
  logic select_sweeps;
  logic select_rows;
  logic select_alpha_slow;
  logic select_alpha_fast;
  logic select_status;
  logic select_shape;
  logic select_config;

  assign select_control    = (bridge_address == ADDRESS_CONTROL);
  assign select_sweeps     = (bridge_address == ADDRESS_SWEEPS);
  assign select_rows       = (bridge_address == ADDRESS_ROWS);
  assign select_alpha_slow = (bridge_address == ADDRESS_ALPHA_SLOW);
  assign select_alpha_fast = (bridge_address == ADDRESS_ALPHA_FAST);
  assign select_status     = (bridge_address == ADDRESS_STATUS);
  assign select_shape      = (bridge_address[7:6] == 2'b01);
  assign select_config     = select_control | select_sweeps | select_rows | select_alpha_slow | select_alpha_fast;

  // WRITE DATA CLAMPING
  logic [4:0]  sweeps_written;
  logic [4:0]  sweeps_clamped;
  logic [11:0] rows_clamped;

  assign sweeps_written = bridge_write_data[4:0];

  always_comb begin
    if (sweeps_written < 5'd2) begin
      sweeps_clamped = 5'd2;
    end else if (sweeps_written > 5'd16) begin
      sweeps_clamped = 5'd16;
    end else begin
      sweeps_clamped = sweeps_written;
    end
  end

  assign rows_clamped = (bridge_write_data[11:0] == 12'd0) ? 12'd1 : bridge_write_data[11:0];

  // CLOCK GATE ENABLES
  // Every gate is also open while reset is asserted, so that a simulator
  // that sees no reset edge at time zero still loads the reset values.
  logic in_reset;

  assign in_reset = ~rst_n;

  // PENDING CONFIGURATION
  logic        pending_config_clk;
  logic        detect_pending;
  logic [4:0]  sweeps_pending;
  logic [11:0] rows_pending;
  logic [15:0] alpha_slow_pending;
  logic [15:0] alpha_fast_pending;

  clock_gate u_pending_config_gate (
    .clk         (clk),
    .enable      ((write_access & select_config) | in_reset),
    .test_enable (test_enable),
    .gated_clk   (pending_config_clk)
  );

  always_ff @(posedge pending_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_pending     <= RESET_DETECT;
      sweeps_pending     <= RESET_SWEEPS;
      rows_pending       <= RESET_ROWS;
      alpha_slow_pending <= RESET_ALPHA_SLOW;
      alpha_fast_pending <= RESET_ALPHA_FAST;
    end else begin
      if (select_control) begin
        detect_pending <= bridge_write_data[0];
      end
      if (select_sweeps) begin
        sweeps_pending <= sweeps_clamped;
      end
      if (select_rows) begin
        rows_pending <= rows_clamped;
      end
      if (select_alpha_slow) begin
        alpha_slow_pending <= bridge_write_data;
      end
      if (select_alpha_fast) begin
        alpha_fast_pending <= bridge_write_data;
      end
    end
  end

  // ACTIVE CONFIGURATION
  logic active_config_clk;

  clock_gate u_active_config_gate (
    .clk         (clk),
    .enable      (north | in_reset),
    .test_enable (test_enable),
    .gated_clk   (active_config_clk)
  );

  always_ff @(posedge active_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_detect     <= RESET_DETECT;
      cfg_sweeps     <= RESET_SWEEPS;
      cfg_rows       <= RESET_ROWS;
      cfg_alpha_slow <= RESET_ALPHA_SLOW;
      cfg_alpha_fast <= RESET_ALPHA_FAST;
    end else begin
      cfg_detect     <= detect_pending;
      cfg_sweeps     <= sweeps_pending;
      cfg_rows       <= rows_pending;
      cfg_alpha_slow <= alpha_slow_pending;
      cfg_alpha_fast <= alpha_fast_pending;
    end
  end

  // SHAPE TABLE
  // Every pending entry has its own clock gate, so its flops load the write
  // data without an enable mux. The active table loads as one group at north.
  logic        active_shape_clk;
  wire  [15:0] shape_pending [0:63];
  wire  [15:0] shape_active  [0:63];

  clock_gate u_active_shape_gate (
    .clk         (clk),
    .enable      (north | in_reset),
    .test_enable (test_enable),
    .gated_clk   (active_shape_clk)
  );

  for (genvar entry = 0; entry < 64; entry++) begin : g_shape
    logic        pending_clk;
    logic [15:0] pending_value;
    logic [15:0] active_value;

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      ((write_access & select_shape & (bridge_address[5:0] == 6'(entry))) | in_reset),
      .test_enable (test_enable),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_value <= RESET_SHAPE;
      end else begin
        pending_value <= bridge_write_data;
      end
    end

    always_ff @(posedge active_shape_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_value <= RESET_SHAPE;
      end else begin
        active_value <= pending_value;
      end
    end

    assign shape_pending[entry] = pending_value;
    assign shape_active[entry]  = active_value;
  end

  // SHAPE READ PORTS
  always_ff @(posedge clk) begin
    shape_factor_a <= shape_active[shape_index_a];
    shape_factor_b <= shape_active[shape_index_b];
  end

  // RING COLLISION EDGE
  // The toggle resets with the ring node and its synchronizer with the clk
  // side, so the edge detector is held off while the ring side is in reset and
  // for three cycles after either reset to avoid a false collision. The ring
  // reset reaches the toggle and the view of the ring side through separate
  // synchronizers that can resolve one cycle apart, so the edge is taken one
  // stage later than the view.
  logic       collision_synced;
  logic       collision_previous;
  logic       collision_older;
  logic [2:0] reset_history;
  logic       collision_event;

  sync_bit u_collision_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (collision_toggle),
    .synced (collision_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_previous <= 1'b0;
      collision_older    <= 1'b0;
      reset_history      <= 3'b111;
    end else begin
      collision_previous <= collision_synced;
      collision_older    <= collision_previous;
      reset_history      <= {reset_history[1:0], ring_side_in_reset};
    end
  end

  assign collision_event = (collision_previous ^ collision_older) & ~ring_side_in_reset & (reset_history == 3'b000);

  // STATUS FLAGS
  logic [12:0] flags;
  logic [12:0] flags_cleared;
  logic [12:0] flags_raised;

  assign flags_cleared = (write_access & select_status) ? bridge_write_data[12:0] : 13'd0;
  assign flags_raised  = {flag_set[12] | collision_event, flag_set[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 13'd0;
    end else begin
      flags <= (flags & ~flags_cleared) | flags_raised;
    end
  end

  // PLOT COUNTER
  logic [15:0] plots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plots <= 16'd0;
    end else if (plot_sent) begin
      plots <= plots + 16'd1;
    end
  end

  // READ DATA
  logic [15:0] read_value;
  logic        register_found;

  always_comb begin
    register_found = 1'b1;
    read_value     = 16'd0;
    if (select_shape) begin
      read_value = shape_pending[bridge_address[5:0]];
    end else begin
      case (bridge_address)
        ADDRESS_ID:         read_value = BLOCK_ID;
        ADDRESS_CONTROL:    read_value = {15'd0, detect_pending};
        ADDRESS_SWEEPS:     read_value = {11'd0, sweeps_pending};
        ADDRESS_ROWS:       read_value = {4'd0, rows_pending};
        ADDRESS_ALPHA_SLOW: read_value = alpha_slow_pending;
        ADDRESS_ALPHA_FAST: read_value = alpha_fast_pending;
        ADDRESS_STATUS:     read_value = {3'd0, flags};
        ADDRESS_LABELS:     read_value = {6'd0, labels_in_use};
        ADDRESS_PLOTS:      read_value = plots;
        default:            register_found = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      bridge_read_data <= read_value;
      bridge_status    <= register_found ? STATUS_DONE : STATUS_NO_REGISTER;
    end
  end

endmodule
