module csa_tree #(
  parameter int WIDTH = 28,
  parameter int ROWS = 7
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(input int count);
    int remaining;
    int levels;
    remaining = count;
    levels = 0;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // 3:2 compression, Wallace order
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int PASSED = IN_ROWS % 3;
    localparam int OUT_ROWS = 2 * GROUPS + PASSED;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = stage[level][3*group];
      assign b = stage[level][3*group+1];
      assign c = stage[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign stage[level+1][2*group] = a ^ b ^ c;
      assign stage[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 0; row < PASSED; row++) begin : g_pass
      assign stage[level+1][2*GROUPS+row] = stage[level][3*GROUPS+row];
    end

    for (genvar row = OUT_ROWS; row < ROWS; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  assign sum = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
