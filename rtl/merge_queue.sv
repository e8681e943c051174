// Sixteen-entry queue of label pairs waiting to be merged.
module merge_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [8:0] push_a,
  input  logic [8:0] push_b,
  input  logic       push_parity,
  output logic       full,

  output logic       head_valid,
  output logic [8:0] head_a,
  output logic [8:0] head_b,
  output logic       head_parity,
  input  logic       pop,

  // Labels resolved to their roots replace the head entry in place.
  input  logic       head_update,
  input  logic [8:0] update_a,
  input  logic [8:0] update_b
);

  localparam int Depth = 16;

  logic [8:0] entry_a [Depth];
  logic [8:0] entry_b [Depth];
  logic       entry_parity [Depth];
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [4:0] count;
  logic       accept;
  logic       take;
  logic [3:0] next_read;
  logic [4:0] next_count;

  assign full       = count == 5'(Depth);
  assign accept     = push & ~full;
  assign take       = pop & head_valid;
  assign next_read  = read_pointer + {3'd0, take};
  assign next_count = count + {4'd0, accept} - {4'd0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 4'd0;
      write_pointer <= 4'd0;
      count         <= 5'd0;
      head_valid    <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 4'd1;
      end
      read_pointer <= next_read;
      count        <= next_count;
      head_valid   <= next_count != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < Depth; e++) begin
      if (accept & (write_pointer == 4'(e))) begin
        entry_a[e]      <= push_a;
        entry_b[e]      <= push_b;
        entry_parity[e] <= push_parity;
      end else if (head_update & (read_pointer == 4'(e))) begin
        entry_a[e] <= update_a;
        entry_b[e] <= update_b;
      end
    end
  end

  // HEAD REGISTER
  // The head is a register copy of the entry at the read pointer, so the
  // consumer sees no read multiplexer.
  always_ff @(posedge clk) begin
    if (head_update) begin
      head_a <= update_a;
      head_b <= update_b;
    end else if (accept & (write_pointer == next_read)) begin
      head_a      <= push_a;
      head_b      <= push_b;
      head_parity <= push_parity;
    end else begin
      head_a      <= entry_a[next_read];
      head_b      <= entry_b[next_read];
      head_parity <= entry_parity[next_read];
    end
  end

endmodule
