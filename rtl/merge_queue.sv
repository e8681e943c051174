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

  // Head register, shown as the head unless a pop is pending
  output logic [8:0] held_a,
  output logic [8:0] held_b,

  // Labels resolved to their roots replace the head in place.
  input  logic       head_update,
  input  logic [8:0] update_a,
  input  logic [8:0] update_b,

  // Entry that becomes the head when head_load is high
  output logic       head_load,
  output logic [8:0] follow_a,
  output logic [8:0] follow_b,

  // Follow entry as it will be when follow_load is high
  output logic       follow_load,
  output logic [8:0] follow_next_a,
  output logic [8:0] follow_next_b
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
  logic       popped;             // head taken in the previous cycle, not yet removed
  logic       held_valid;
  logic       held_parity;
  logic       held_valid_next;
  logic       follow_pushed;      // follow entry loaded from the push port last cycle
  logic       follow_next_parity;
  logic [3:0] follow_pointer;     // read pointer plus held_valid, registered
  logic       follow_parity;
  logic [3:0] after_pointer;
  logic [8:0] after_a;            // entry behind the follow entry, as it will be
  logic [8:0] after_b;
  logic       after_parity;
  logic       follow_written;     // push into the follow entry

  assign full   = (count == 5'(Depth)) & ~popped;
  assign accept = push & ~full;
  assign take   = pop & head_valid;

  // HEAD VIEW
  // A pop is registered and the queue removes the entry one cycle later, so
  // the issue decision drives only the popped flop and every queue register
  // loads under selects from flops. In the cycle after a pop the follow entry
  // is shown as the head. An entry pushed in the previous cycle is not shown
  // yet, to keep two cycles from push to head.
  assign head_valid  = popped ? ((count > 5'd1) & ~follow_pushed) : held_valid;
  assign head_a      = popped ? follow_a : held_a;
  assign head_b      = popped ? follow_b : held_b;
  assign head_parity = popped ? follow_parity : held_parity;

  // HEAD SELECTION
  // The head loads only from entries already written, never from the push
  // port. The follow entry is kept in registers of its own, so that the
  // lookups of its labels start from a flop. The follow pointer steps exactly
  // when the head loads.
  assign head_load       = held_valid ? (popped & (count > 5'd1)) : (count != 5'd0);
  assign held_valid_next = head_load | (held_valid & ~popped);
  assign follow_written  = accept & (write_pointer == follow_pointer);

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

  assign follow_load        = head_load | follow_written;
  assign follow_next_a      = head_load ? after_a : push_a;
  assign follow_next_b      = head_load ? after_b : push_b;
  assign follow_next_parity = head_load ? after_parity : push_parity;

  always_ff @(posedge clk) begin
    if (follow_load) begin
      follow_a      <= follow_next_a;
      follow_b      <= follow_next_b;
      follow_parity <= follow_next_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_pushed <= 1'b0;
    end else if (head_load) begin
      follow_pushed <= accept & (write_pointer == after_pointer);
    end else begin
      follow_pushed <= follow_written;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= 4'd0;
      write_pointer  <= 4'd0;
      follow_pointer <= 4'd0;
      after_pointer  <= 4'd1;
      count          <= 5'd0;
      held_valid     <= 1'b0;
      popped         <= 1'b0;
    end else begin
      popped         <= take;
      follow_pointer <= read_pointer + {3'd0, popped} + {3'd0, held_valid_next};
      after_pointer  <= read_pointer + {3'd0, popped} + {3'd0, held_valid_next} + 4'd1;
      if (accept) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (popped) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count      <= count + {4'd0, accept} - {4'd0, popped};
      held_valid <= held_valid_next;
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
      held_a <= update_a;
      held_b <= update_b;
    end else if (head_load) begin
      held_a      <= follow_a;
      held_b      <= follow_b;
      held_parity <= follow_parity;
    end
  end

endmodule
