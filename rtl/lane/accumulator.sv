module accumulator
  import prc_pkg::*;
#(
  parameter int ACC_WIDTH = 33
) (
  input  logic                       clk_dsp,
  input  logic                       rst_n,
  input  logic                       running,
  input  logic                       scan_en,
  input  logic [ACC_WIDTH-1:0]       sum_i,
  input  logic [ACC_WIDTH-1:0]       carry_i,
  input  logic [ACC_WIDTH-1:0]       sum_q,
  input  logic [ACC_WIDTH-1:0]       carry_q,
  input  word_tag_t                  tag,
  output logic [OUT_BITS-1:0]        result_i,
  output logic [OUT_BITS-1:0]        result_q,
  output logic                       result_valid,
  output logic                       result_frame,
  output logic                       result_capture
);

  localparam int FRACTION = 12;
  localparam int LEVEL_WIDTH = ACC_WIDTH - FRACTION;
  localparam logic [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1) << (FRACTION - 1);
  localparam int LIMIT = 2 ** (OUT_BITS - 1) - 1;

  logic [ACC_WIDTH-1:0] acc_i;
  logic [ACC_WIDTH-1:0] acc_q;
  logic                 acc_last;
  logic                 acc_valid;
  logic                 acc_frame;
  logic                 acc_capture;
  logic                 level_clk;
  logic                 level_loaded;
  logic [OUT_BITS-1:0]  level_i;
  logic [OUT_BITS-1:0]  level_q;
  logic                 level_valid;
  logic                 level_frame;
  logic                 level_capture;
  logic                 result_due;
  logic                 result_clk;

  function automatic logic [OUT_BITS-1:0] saturate(input logic signed [LEVEL_WIDTH-1:0] value);
    if (value > LEVEL_WIDTH'(LIMIT)) begin
      return OUT_BITS'(LIMIT);
    end else if (value < -LEVEL_WIDTH'(LIMIT)) begin
      return OUT_BITS'(-LIMIT);
    end else begin
      return value[OUT_BITS-1:0];
    end
  endfunction

  // Restart on the stream-0 word with the rounding half instead of zero, so
  // the result register only has to drop the fraction bits.
  function automatic logic [ACC_WIDTH-1:0] step(
    input logic                 first,
    input logic [ACC_WIDTH-1:0] previous,
    input logic [ACC_WIDTH-1:0] sum,
    input logic [ACC_WIDTH-1:0] carry
  );
    logic [ACC_WIDTH-1:0] base;
    logic [ACC_WIDTH-1:0] partial;
    logic [ACC_WIDTH-1:0] majority;
    base = first ? ROUNDING : previous;
    partial = base ^ sum ^ carry;
    majority = (base & sum) | (base & carry) | (sum & carry);
    return partial + {majority[ACC_WIDTH-2:0], 1'b0};
  endfunction

  always_ff @(posedge clk_dsp) begin
    acc_i <= step(tag.first, acc_i, sum_i, carry_i);
    acc_q <= step(tag.first, acc_q, sum_q, carry_q);
    acc_last <= tag.last;
    acc_valid <= tag.valid;
    acc_frame <= tag.frame;
    acc_capture <= tag.capture;
  end

  // saturated sum, loaded once per sample
  // both gates stay open in reset, as the tap banks' do
  clock_gate u_level_gate (
    .clk        (clk_dsp),
    .enable     (acc_last | ~running),
    .test_enable(scan_en),
    .gated_clk  (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_i <= saturate(acc_i[ACC_WIDTH-1:FRACTION]);
    level_q <= saturate(acc_q[ACC_WIDTH-1:FRACTION]);
  end

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_frame <= 1'b0;
      level_capture <= 1'b0;
    end else begin
      level_valid <= acc_valid;
      level_frame <= acc_frame;
      level_capture <= acc_capture;
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      level_loaded <= 1'b0;
      result_due <= 1'b0;
    end else begin
      level_loaded <= acc_last;
      result_due <= level_loaded;
    end
  end

  // The result register loads two edges after the level, one edge after the common edge,
  // and holds across the next one, where clk_sym takes it. Loaded on the common edge
  // itself, a zero-delay simulation would hand clk_sym the new value while the timed
  // hardware takes the old.
  clock_gate u_result_gate (
    .clk        (clk_dsp),
    .enable     (result_due | ~running),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= level_i;
    result_q <= level_q;
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_frame <= 1'b0;
      result_capture <= 1'b0;
    end else begin
      result_valid <= level_valid;
      result_frame <= level_frame;
      result_capture <= level_capture;
    end
  end

endmodule
