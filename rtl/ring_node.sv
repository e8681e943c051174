// Control ring node that forwards frames and bridges its own accesses to the clk domain.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk_side_in_reset,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [7:0]  bridge_address,
  output logic [15:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [15:0] bridge_read_data,
  input  logic [1:0]  bridge_status,
  output logic        collision_toggle
);

  // CONSTANTS
  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_CONSUME = 2'd1;
  localparam logic [1:0] MODE_DROP    = 2'd2;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_ARM     = 3'd1;
  localparam logic [2:0] STATE_REQUEST = 3'd2;
  localparam logic [2:0] STATE_RESPOND = 3'd3;
  localparam logic [2:0] STATE_SEND    = 3'd4;

  localparam logic [1:0] STATUS_BUSY = 2'd1;

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_synced;

  sync_bit u_acknowledge_sync (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .data   (bridge_acknowledge),
    .synced (acknowledge_synced)
  );

  // INPUT FRAMES
  logic [2:0] state;
  logic       sending;
  logic       in_frame_previous;
  logic [2:0] in_index;            // bytes of the frame seen so far, stops at 5
  logic [1:0] in_mode;
  logic       frame_start;
  logic [1:0] start_mode;
  logic [1:0] mode;
  logic       collision_event;

  assign sending     = (state == STATE_SEND);
  assign frame_start = ring_in_frame & ~in_frame_previous;

  always_comb begin
    if (sending) begin
      start_mode = MODE_DROP;
    end else if (!ring_in[7] && ring_in[6:0] == 7'd0) begin
      start_mode = (state == STATE_IDLE) ? MODE_CONSUME : MODE_DROP;
    end else begin
      start_mode = MODE_FORWARD;
    end
  end

  assign mode            = frame_start ? start_mode : in_mode;
  assign collision_event = frame_start & sending;

  // The frame marker is sampled without reset, so that when the ring reset
  // ends a frame already under way (dropped to its end) is told apart from
  // one that starts in that cycle.
  always_ff @(posedge ring_clk) begin
    in_frame_previous <= ring_in_frame;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_index <= 3'd0;
      in_mode  <= MODE_DROP;
    end else begin
      if (!ring_in_frame) begin
        in_index <= 3'd0;
      end else if (in_index != 3'd5) begin
        in_index <= in_index + 3'd1;
      end
      if (ring_in_frame) begin
        in_mode <= mode;
      end
    end
  end

  // FORWARDING
  logic       forward_now;
  logic [7:0] forward_byte;

  assign forward_now  = ring_in_frame & (mode == MODE_FORWARD);
  assign forward_byte = (frame_start & ~ring_in[7]) ? {1'b0, ring_in[6:0] - 7'd1} : ring_in;

  // REQUEST CAPTURE
  logic consume_byte;
  logic request_complete;

  assign consume_byte     = ring_in_frame & (mode == MODE_CONSUME);
  assign request_complete = consume_byte & (in_index == 3'd4);

  always_ff @(posedge ring_clk) begin
    if (consume_byte) begin
      case (in_index)
        3'd1:    bridge_write            <= ring_in[7];
        3'd2:    bridge_address          <= ring_in;
        3'd3:    bridge_write_data[15:8] <= ring_in;
        3'd4:    bridge_write_data[7:0]  <= ring_in;
        default: ;
      endcase
    end
  end

  // BRIDGE HANDSHAKE
  // A request is raised one ring_clk cycle after its last byte is captured,
  // so the held address and data lead the request across the crossing.
  logic        answer_busy;
  logic        answer_done;
  logic        output_free;
  logic [2:0]  out_index;          // response byte on ring_out while sending
  logic [1:0]  response_status;
  logic [15:0] response_read_data;

  assign output_free = ~ring_out_frame & ~forward_now;
  assign answer_done = (state == STATE_REQUEST) & acknowledge_synced;

  always_comb begin
    case (state)
      STATE_IDLE:    answer_busy = request_complete & clk_side_in_reset;
      STATE_ARM:     answer_busy = clk_side_in_reset;
      STATE_REQUEST: answer_busy = ~acknowledge_synced & clk_side_in_reset;
      default:       answer_busy = 1'b0;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state          <= STATE_IDLE;
      bridge_request <= 1'b0;
      out_index      <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_complete) begin
            state <= clk_side_in_reset ? STATE_RESPOND : STATE_ARM;
          end
        end
        STATE_ARM: begin
          if (clk_side_in_reset) begin
            state <= STATE_RESPOND;
          end else if (!acknowledge_synced) begin
            bridge_request <= 1'b1;
            state          <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (acknowledge_synced || clk_side_in_reset) begin
            bridge_request <= 1'b0;
            state          <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (output_free) begin
            out_index <= 3'd0;
            state     <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          if (out_index == 3'd4) begin
            state <= STATE_IDLE;
          end else begin
            out_index <= out_index + 3'd1;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_done) begin
      response_status    <= bridge_status;
      response_read_data <= bridge_read_data;
    end else if (answer_busy) begin
      response_status    <= STATUS_BUSY;
      response_read_data <= 16'd0;
    end
  end

  // RING OUTPUT
  logic [15:0] response_data;
  logic [2:0]  next_index;
  logic [7:0]  response_byte;

  assign response_data = bridge_write ? bridge_write_data : response_read_data;
  assign next_index    = out_index + 3'd1;

  always_comb begin
    case (next_index)
      3'd1:    response_byte = {6'd0, response_status};
      3'd2:    response_byte = bridge_address;
      3'd3:    response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out         <= 8'd0;
      ring_out_frame   <= 1'b0;
      collision_toggle <= 1'b0;
    end else begin
      if (state == STATE_RESPOND && output_free) begin
        ring_out       <= 8'h80;
        ring_out_frame <= 1'b1;
      end else if (sending && out_index != 3'd4) begin
        ring_out       <= response_byte;
        ring_out_frame <= 1'b1;
      end else if (forward_now) begin
        ring_out       <= forward_byte;
        ring_out_frame <= 1'b1;
      end else begin
        ring_out       <= 8'd0;
        ring_out_frame <= 1'b0;
      end
      if (collision_event) begin
        collision_toggle <= ~collision_toggle;
      end
    end
  end

endmodule
