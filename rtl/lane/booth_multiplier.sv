module booth_multiplier #(
  parameter int SAMPLE_WIDTH = 12,
  parameter int TAP_WIDTH = 16
) (
  input  logic                                 clk,
  input  logic [SAMPLE_WIDTH-1:0]              sample,
  input  logic [TAP_WIDTH-1:0]                 tap,
  output logic [SAMPLE_WIDTH+TAP_WIDTH-1:0]    product
);

  localparam int WIDTH = SAMPLE_WIDTH + TAP_WIDTH;
  localparam int DIGITS = SAMPLE_WIDTH / 2;

  // Each partial product keeps its sign bit inverted, and this constant
  // takes back the 2^TAP_WIDTH that the inversion adds in every row.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (TAP_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  logic [SAMPLE_WIDTH:0]          recoded;
  logic [DIGITS:0][WIDTH-1:0]     rows;
  logic [WIDTH-1:0]               negate_bits;
  logic [WIDTH-1:0]               tree_sum;
  logic [WIDTH-1:0]               tree_carry;
  logic [WIDTH-1:0]               sum_q;
  logic [WIDTH-1:0]               carry_q;

  assign recoded = {sample, 1'b0};

  // radix-4 booth partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]           group;
    logic                 one;
    logic                 two;
    logic                 negate;
    logic [TAP_WIDTH:0]   magnitude;
    logic [TAP_WIDTH:0]   selected;

    assign group = recoded[2*digit +: 3];
    assign one = group[1] ^ group[0];
    assign two = (group == 3'b100) | (group == 3'b011);
    assign negate = group[2];

    always_comb begin
      if (one) begin
        magnitude = {tap[TAP_WIDTH-1], tap};
      end else if (two) begin
        magnitude = {tap, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign selected = magnitude ^ {(TAP_WIDTH+1){negate}};
    assign rows[digit] = WIDTH'({~selected[TAP_WIDTH], selected[TAP_WIDTH-1:0]}) << (2 * digit);
    assign negate_bits[2*digit] = negate;
    assign negate_bits[2*digit+1] = 1'b0;
  end

  assign negate_bits[WIDTH-1:SAMPLE_WIDTH] = '0;

  // The negate bits sit below TAP_WIDTH and the correction above it, so
  // they share one row without an adder.
  assign rows[DIGITS] = SIGN_CORRECTION | negate_bits;

  csa_tree #(
    .WIDTH(WIDTH),
    .ROWS (DIGITS + 1)
  ) u_tree (
    .rows (rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  // stage 1, two rows
  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // stage 2, final addition
  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
