module tap_sum #(
  parameter int TAP_COUNT = 3,
  parameter int PRODUCT_WIDTH = 28,
  parameter int ACC_WIDTH = 33
) (
  input  logic                                    clk,
  input  logic [TAP_COUNT-1:0][PRODUCT_WIDTH-1:0] real_real,
  input  logic [TAP_COUNT-1:0][PRODUCT_WIDTH-1:0] imag_imag,
  input  logic [TAP_COUNT-1:0][PRODUCT_WIDTH-1:0] real_imag,
  input  logic [TAP_COUNT-1:0][PRODUCT_WIDTH-1:0] imag_real,
  output logic [ACC_WIDTH-1:0]                    sum_i,
  output logic [ACC_WIDTH-1:0]                    carry_i,
  output logic [ACC_WIDTH-1:0]                    sum_q,
  output logic [ACC_WIDTH-1:0]                    carry_q
);

  localparam int ROWS_I = 2 * TAP_COUNT + 1;
  localparam int ROWS_Q = 2 * TAP_COUNT;

  logic [ROWS_I-1:0][ACC_WIDTH-1:0] rows_i;
  logic [ROWS_Q-1:0][ACC_WIDTH-1:0] rows_q;
  logic [ACC_WIDTH-1:0]             tree_sum_i;
  logic [ACC_WIDTH-1:0]             tree_carry_i;
  logic [ACC_WIDTH-1:0]             tree_sum_q;
  logic [ACC_WIDTH-1:0]             tree_carry_q;

  function automatic logic [ACC_WIDTH-1:0] extend(input logic [PRODUCT_WIDTH-1:0] value);
    return {{(ACC_WIDTH-PRODUCT_WIDTH){value[PRODUCT_WIDTH-1]}}, value};
  endfunction

  // x_i h_i - x_q h_q, the subtraction as inverted rows plus one per tap
  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_rows
    assign rows_i[2*t] = extend(real_real[t]);
    assign rows_i[2*t+1] = ~extend(imag_imag[t]);
    assign rows_q[2*t] = extend(real_imag[t]);
    assign rows_q[2*t+1] = extend(imag_real[t]);
  end

  assign rows_i[ROWS_I-1] = ACC_WIDTH'(TAP_COUNT);

  csa_tree #(
    .WIDTH(ACC_WIDTH),
    .ROWS (ROWS_I)
  ) u_tree_i (
    .rows (rows_i),
    .sum  (tree_sum_i),
    .carry(tree_carry_i)
  );

  csa_tree #(
    .WIDTH(ACC_WIDTH),
    .ROWS (ROWS_Q)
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
