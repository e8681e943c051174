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
  input  logic [8:0] update_b,

  // Entry that becomes the head when head_load is high
  output logic       head_load,
  output logic [8:0] follow_a,
  output logic [8:0] follow_b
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
  logic [3:0] follow_pointer;
  logic       follow_parity;

  assign full   = count == 5'(Depth);
  assign accept = push & ~full;
  assign take   = pop & head_valid;

  // HEAD SELECTION
  // The head loads only from entries already written, never from the push
  // port, so the next head is a mux on registers and only the final select
  // waits for the pop decision.
  assign follow_pointer = read_pointer + {3'd0, head_valid};
  assign follow_a       = entry_a[follow_pointer];
  assign follow_b       = entry_b[follow_pointer];
  assign follow_parity  = entry_parity[follow_pointer];
  assign head_load      = head_valid ? (take & (count > 5'd1)) : (count != 5'd0);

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
      if (take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count      <= count + {4'd0, accept} - {4'd0, take};
      head_valid <= head_load | (head_valid & ~take);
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

  always_ff @(posedge clk) begin
    if (head_update) begin
      head_a <= update_a;
      head_b <= update_b;
    end else if (head_load) begin
      head_a      <= follow_a;
      head_b      <= follow_b;
      head_parity <= follow_parity;
    end
  end

endmodule
