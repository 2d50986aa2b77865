module rotator
  import prc_pkg::*;
(
  input  logic                  clk_sym,
  input  logic                  rst_n,
  input  logic [OUT_BITS-1:0]   result_i,
  input  logic [OUT_BITS-1:0]   result_q,
  input  logic                  result_valid,
  input  logic                  result_frame,
  input  logic                  result_capture,
  input  logic [PHASE_BITS-1:0] rot_phase,
  output logic [OUT_BITS-1:0]   out_i,
  output logic [OUT_BITS-1:0]   out_q,
  output logic                  out_valid,
  output logic                  out_frame,
  output logic                  capture_start
);

  localparam int PRODUCT_WIDTH = OUT_BITS + TRIG_BITS + 1;
  localparam int FRACTION = 14;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUNDING = PRODUCT_WIDTH'(1) << (FRACTION - 1);
  localparam int LEVEL_WIDTH = PRODUCT_WIDTH - FRACTION;
  localparam int LIMIT = 2 ** (OUT_BITS - 1) - 1;

  logic signed [OUT_BITS-1:0]      level_i;
  logic signed [OUT_BITS-1:0]      level_q;
  logic                            level_valid;
  logic                            level_frame;
  logic                            level_capture;

  logic [PHASE_BITS-3:0]           phase;
  logic [TRIG_BITS-1:0]            table_cosine;
  logic [TRIG_BITS-1:0]            table_sine;
  logic signed [TRIG_BITS-1:0]     cosine;
  logic signed [TRIG_BITS-1:0]     sine;

  logic signed [PRODUCT_WIDTH-1:0] rounded_i;
  logic signed [PRODUCT_WIDTH-1:0] rounded_q;
  logic signed [LEVEL_WIDTH-1:0]   rotated_i;
  logic signed [LEVEL_WIDTH-1:0]   rotated_q;
  logic                            rotated_valid;
  logic                            rotated_frame;
  logic                            rotated_capture;

  function automatic logic [OUT_BITS-1:0] saturate(input logic signed [LEVEL_WIDTH-1:0] value);
    if (value > LEVEL_WIDTH'(LIMIT)) begin
      return OUT_BITS'(LIMIT);
    end else if (value < -LEVEL_WIDTH'(LIMIT)) begin
      return OUT_BITS'(-LIMIT);
    end else begin
      return value[OUT_BITS-1:0];
    end
  endfunction

  // transfer from the clk_dsp result register
  always_ff @(posedge clk_sym) begin
    level_i <= result_i;
    level_q <= result_q;
  end

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_frame <= 1'b0;
      level_capture <= 1'b0;
    end else begin
      level_valid <= result_valid;
      level_frame <= result_frame;
      level_capture <= result_capture;
    end
  end

  // phase and table
  always_ff @(posedge clk_sym) begin
    phase <= rot_phase[PHASE_BITS-1:2];
  end

  sincos_rom u_sincos (
    .phase (phase),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  always_ff @(posedge clk_sym) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // complex products
  assign rounded_i = level_i * cosine - level_q * sine + ROUNDING;
  assign rounded_q = level_i * sine + level_q * cosine + ROUNDING;

  always_ff @(posedge clk_sym) begin
    rotated_i <= rounded_i[PRODUCT_WIDTH-1:FRACTION];
    rotated_q <= rounded_q[PRODUCT_WIDTH-1:FRACTION];
  end

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_frame <= 1'b0;
      rotated_capture <= 1'b0;
    end else begin
      rotated_valid <= level_valid;
      rotated_frame <= level_frame;
      rotated_capture <= level_capture;
    end
  end

  assign capture_start = rotated_capture;

  // lane output register
  always_ff @(posedge clk_sym) begin
    out_i <= saturate(rotated_i);
    out_q <= saturate(rotated_q);
  end

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= rotated_valid;
      out_frame <= rotated_frame;
    end
  end

endmodule
