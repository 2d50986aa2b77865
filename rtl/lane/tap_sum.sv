module tap_sum #(
  parameter int TAP_COUNT = 3,
  parameter int SAMPLE_WIDTH = 12,
  parameter int TAP_WIDTH = 16,
  parameter int K1_WIDTH = 30,
  parameter int K23_WIDTH = 29,
  parameter int ACC_WIDTH = 33
) (
  input  logic                                clk,
  input  logic [TAP_COUNT-1:0][K1_WIDTH-1:0]  k1_sum,
  input  logic [TAP_COUNT-1:0][K1_WIDTH-1:0]  k1_carry,
  input  logic [TAP_COUNT-1:0][K23_WIDTH-1:0] k2_sum,
  input  logic [TAP_COUNT-1:0][K23_WIDTH-1:0] k2_carry,
  input  logic [TAP_COUNT-1:0][K23_WIDTH-1:0] k3_sum,
  input  logic [TAP_COUNT-1:0][K23_WIDTH-1:0] k3_carry,
  output logic [ACC_WIDTH-1:0]                sum_i,
  output logic [ACC_WIDTH-1:0]                carry_i,
  output logic [ACC_WIDTH-1:0]                sum_q,
  output logic [ACC_WIDTH-1:0]                carry_q
);

  // The multipliers leave out the 2^M that the inverted sign bit of each booth row adds,
  // so a product is its sum and carry plus -(2^M + 2^(M+2) + ...) over its digits.
  function automatic logic [ACC_WIDTH-1:0] booth_offset(input int operand_width, input int multiplicand_width);
    logic [ACC_WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < (operand_width + 1) / 2; digit++) begin
      value = value - (ACC_WIDTH'(1) << (multiplicand_width + 2 * digit));
    end
    return value;
  endfunction

  // k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  localparam logic [ACC_WIDTH-1:0] OFFSET_K1 = booth_offset(SAMPLE_WIDTH + 1, TAP_WIDTH);
  localparam logic [ACC_WIDTH-1:0] OFFSET_K2 = booth_offset(SAMPLE_WIDTH, TAP_WIDTH + 1);
  localparam logic [ACC_WIDTH-1:0] OFFSET_K3 = booth_offset(SAMPLE_WIDTH, TAP_WIDTH + 1);

  // One constant row per tree holds every offset and the +1 of each inverted row.
  localparam logic [ACC_WIDTH-1:0] CONSTANT_I = ACC_WIDTH'(TAP_COUNT) * (OFFSET_K1 - OFFSET_K3 + ACC_WIDTH'(2));
  localparam logic [ACC_WIDTH-1:0] CONSTANT_Q = ACC_WIDTH'(TAP_COUNT) * (OFFSET_K1 + OFFSET_K2);

  localparam int ROWS = 4 * TAP_COUNT + 1;

  logic [ROWS-1:0][ACC_WIDTH-1:0] rows_i;
  logic [ROWS-1:0][ACC_WIDTH-1:0] rows_q;
  logic [ACC_WIDTH-1:0]           tree_sum_i;
  logic [ACC_WIDTH-1:0]           tree_carry_i;
  logic [ACC_WIDTH-1:0]           tree_sum_q;
  logic [ACC_WIDTH-1:0]           tree_carry_q;

  // real k1 - k3 and imaginary k1 + k2
  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_rows
    assign rows_i[4*t] = ACC_WIDTH'(k1_sum[t]);
    assign rows_i[4*t+1] = ACC_WIDTH'(k1_carry[t]);
    assign rows_i[4*t+2] = ~ACC_WIDTH'(k3_sum[t]);
    assign rows_i[4*t+3] = ~ACC_WIDTH'(k3_carry[t]);
    assign rows_q[4*t] = ACC_WIDTH'(k1_sum[t]);
    assign rows_q[4*t+1] = ACC_WIDTH'(k1_carry[t]);
    assign rows_q[4*t+2] = ACC_WIDTH'(k2_sum[t]);
    assign rows_q[4*t+3] = ACC_WIDTH'(k2_carry[t]);
  end

  assign rows_i[ROWS-1] = CONSTANT_I;
  assign rows_q[ROWS-1] = CONSTANT_Q;

  csa_tree #(
    .WIDTH(ACC_WIDTH),
    .ROWS (ROWS)
  ) u_tree_i (
    .rows (rows_i),
    .sum  (tree_sum_i),
    .carry(tree_carry_i)
  );

  csa_tree #(
    .WIDTH(ACC_WIDTH),
    .ROWS (ROWS)
  ) u_tree_q (
    .rows (rows_q),
    .sum  (tree_sum_q),
    .carry(tree_carry_q)
  );

  always_ff @(posedge clk) begin
    sum_i <= tree_sum_i;
    carry_i <= tree_carry_i;
    sum_q <= tree_sum_q;
    carry_q <= tree_carry_q;
  end

endmodule
