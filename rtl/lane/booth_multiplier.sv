module booth_multiplier #(
  parameter int OPERAND_WIDTH = 12,
  parameter int MULTIPLICAND_WIDTH = 17,
  localparam int ROW_WIDTH = row_width(OPERAND_WIDTH, MULTIPLICAND_WIDTH)
) (
  input  logic                          clk,
  input  logic [OPERAND_WIDTH-1:0]      operand,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [ROW_WIDTH-1:0]          sum,
  output logic [ROW_WIDTH-1:0]          carry
);

  // bit count of the largest sum of the rows, so that sum and carry add up exactly
  function automatic int row_width(input int operand_width, input int multiplicand_width);
    int     digits;
    longint largest;
    digits = (operand_width + 1) / 2;
    largest = ((longint'(1) << (multiplicand_width + 1)) * ((longint'(1) << (2 * digits)) - 1)) / 3;
    return $clog2(largest + 1);
  endfunction

  localparam int DIGITS = (OPERAND_WIDTH + 1) / 2;
  localparam int EXTENDED_WIDTH = 2 * DIGITS;
  localparam int M = MULTIPLICAND_WIDTH;

  logic [EXTENDED_WIDTH-1:0]      extended;
  logic [EXTENDED_WIDTH:0]        recoded;
  logic [DIGITS:0][ROW_WIDTH-1:0] rows;
  logic [ROW_WIDTH-1:0]           negate_bits;
  logic [ROW_WIDTH-1:0]           tree_sum;
  logic [ROW_WIDTH-1:0]           tree_carry;

  assign extended = EXTENDED_WIDTH'(signed'(operand));
  assign recoded = {extended, 1'b0};

  // radix-4 booth rows
  // Each row keeps its sign bit inverted and so is never negative. The constant that
  // takes back the 2^M of every row is added in the tap sum, not here.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] group;
    logic       one;
    logic       two;
    logic       negate;
    logic [M:0] magnitude;
    logic [M:0] selected;

    assign group = recoded[2*digit +: 3];
    assign one = group[1] ^ group[0];
    assign two = (group == 3'b100) | (group == 3'b011);
    assign negate = group[2];

    always_comb begin
      if (one) begin
        magnitude = {multiplicand[M-1], multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign selected = magnitude ^ {(M+1){negate}};
    assign rows[digit] = ROW_WIDTH'({~selected[M], selected[M-1:0]}) << (2 * digit);
    assign negate_bits[2*digit] = negate;
    assign negate_bits[2*digit+1] = 1'b0;
  end

  assign negate_bits[ROW_WIDTH-1:EXTENDED_WIDTH] = '0;
  assign rows[DIGITS] = negate_bits;

  csa_tree #(
    .WIDTH(ROW_WIDTH),
    .ROWS (DIGITS + 1)
  ) u_tree (
    .rows (rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
  end

endmodule
