// Multiply-add with a carry-save tree in the first stage and the carry-propagate add after it.
module pipelined_multiplier #(
  parameter int          A_WIDTH  = 16,
  parameter int          B_WIDTH  = 16,
  parameter bit          A_SIGNED = 1'b0,
  parameter int          STAGES   = 2,
  parameter logic [63:0] ADDEND   = 64'd0
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  input  logic [A_WIDTH+B_WIDTH-1:0] addend,     // with a and b, joins the tree as a row
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // The product is formed modulo 2^WIDTH, which holds every result here.
  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS  = B_WIDTH + 2;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // SIGN CORRECTION
  // A signed multiplicand enters every row with its sign bit inverted, and
  // the constant -2^(A_WIDTH-1+i) of each row joins the constant row, so that
  // no row needs sign extension.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = WIDTH'(ADDEND);
    if (A_SIGNED) begin
      for (int i = 0; i < B_WIDTH; i++) begin
        total = total - (WIDTH'(1) << (A_WIDTH - 1 + i));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();

  // PARTIAL PRODUCTS
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;
  logic [A_WIDTH-1:0]                   a_row;

  assign a_row = A_SIGNED ? {~a[A_WIDTH-1], a[A_WIDTH-2:0]} : a;

  generate
    for (genvar i = 0; i < B_WIDTH; i++) begin : g_row
      logic [A_WIDTH-1:0] selected;
      logic               sign_fill;

      assign sign_fill = A_SIGNED & ~b[i];
      assign selected  = (b[i] ? a_row : {A_WIDTH{1'b0}}) | {sign_fill, {(A_WIDTH - 1){1'b0}}};
      assign tree[0][i] = WIDTH'(selected) << i;
    end
  endgenerate

  assign tree[0][B_WIDTH]     = CONSTANT;
  assign tree[0][B_WIDTH + 1] = addend;

  // CARRY-SAVE TREE
  generate
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT  = rows_at(level);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = tree[level][3 * g];
        assign y = tree[level][3 * g + 1];
        assign z = tree[level][3 * g + 2];
        assign tree[level + 1][2 * g]     = x ^ y ^ z;
        assign tree[level + 1][2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
        if (r < COUNT) begin : g_keep
          assign tree[level + 1][r - GROUPS] = tree[level][r];
        end else begin : g_unused
          assign tree[level + 1][r - GROUPS] = '0;
        end
      end
      for (genvar r = ROWS - GROUPS; r < ROWS; r++) begin : g_tail
        assign tree[level + 1][r] = '0;
      end
    end
  endgenerate

  // CARRY-SAVE REGISTERS
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

  // FINAL ADD
  generate
    if (STAGES == 3) begin : g_three
      // The add is split at the middle, the low half with its carry out in
      // the second stage and the high half in the third.
      localparam int LOW = WIDTH / 2;

      logic [LOW:0]           low_sum;
      logic [WIDTH-1:LOW]     high_sum_row;
      logic [WIDTH-1:LOW]     high_carry_row;

      always_ff @(posedge clk) begin
        low_sum        <= {1'b0, sum_row[LOW-1:0]} + {1'b0, carry_row[LOW-1:0]};
        high_sum_row   <= sum_row[WIDTH-1:LOW];
        high_carry_row <= carry_row[WIDTH-1:LOW];
      end

      always_ff @(posedge clk) begin
        product[LOW-1:0]     <= low_sum[LOW-1:0];
        product[WIDTH-1:LOW] <= high_sum_row + high_carry_row + (WIDTH - LOW)'(low_sum[LOW]);
      end
    end else begin : g_two
      always_ff @(posedge clk) begin
        product <= sum_row + carry_row;
      end
    end
  endgenerate

endmodule
