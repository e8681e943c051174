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

  // Labels resolved to their roots replace the head in place.
  input  logic       head_update,
  input  logic [8:0] update_a,
  input  logic [8:0] update_b,

  // Entry that becomes the head when head_load is high
  output logic       head_load,
  output logic [8:0] follow_a,
  output logic [8:0] follow_b,
  output logic       follow_valid,
  output logic       crowded            // at least Crowded entries held
);

  localparam int Depth   = 16;
  localparam int Crowded = 4;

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
  logic [3:0] after_pointer;
  logic [8:0] after_a;            // entry behind the follow entry, as it will be
  logic [8:0] after_b;
  logic       after_parity;
  logic       follow_written;     // push into the follow entry

  assign full         = count == 5'(Depth);
  assign follow_valid = head_valid & (count > 5'd1);
  assign crowded      = count >= 5'(Crowded);
  assign accept = push & ~full;
  assign take   = pop & head_valid;

  // HEAD SELECTION
  // The head loads only from entries already written, never from the push
  // port. The follow entry is kept in registers of its own, so that the
  // lookups of its labels start from a flop. The follow pointer steps exactly
  // when the head loads.
  assign follow_pointer = read_pointer + {3'd0, head_valid};
  assign after_pointer  = follow_pointer + 4'd1;
  assign head_load      = head_valid ? (take & (count > 5'd1)) : (count != 5'd0);
  assign follow_written = accept & (write_pointer == follow_pointer);

  always_comb begin
    after_a      = entry_a[after_pointer];
    after_b      = entry_b[after_pointer];
    after_parity = entry_parity[after_pointer];
    if (accept & (write_pointer == after_pointer)) begin
      after_a      = push_a;
      after_b      = push_b;
      after_parity = push_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      follow_a      <= after_a;
      follow_b      <= after_b;
      follow_parity <= after_parity;
    end else if (follow_written) begin
      follow_a      <= push_a;
      follow_b      <= push_b;
      follow_parity <= push_parity;
    end
  end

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
