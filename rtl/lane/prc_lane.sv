module prc_lane
  import prc_pkg::*;
(
  input  logic                         clk_dsp,
  input  logic                         clk_sym,
  input  logic                         clk_upd,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [5:0]                   scan_in,
  output logic [5:0]                   scan_out,
  input  logic [2*SAMPLE_BITS-1:0]     bc_data,
  input  logic                         bc_valid,
  input  logic                         bc_frame,
  input  logic                         bc_cap,
  input  logic                         bc_first,
  input  logic [PHASE_BITS-1:0]        rot_phase,
  input  logic                         tap_we,
  input  logic [3:0]                   tap_addr,
  input  logic [2*TAP_BITS-1:0]        tap_data,
  input  logic                         tap_swap,
  output logic                         tap_swap_done,
  input  logic                         cap_re,
  input  logic [CAPTURE_ADDR_BITS-1:0] cap_addr,
  output logic [31:0]                  cap_rdata,
  input  logic                         cap_clear,
  output logic                         cap_closed,
  output logic [OUT_BITS-1:0]          out_i,
  output logic [OUT_BITS-1:0]          out_q,
  output logic                         out_valid,
  output logic                         out_frame
);

  localparam int PRODUCT_WIDTH = SAMPLE_BITS + TAP_BITS;
  localparam int ACC_WIDTH = PRODUCT_WIDTH + 1 + $clog2(STREAMS * TAPS);

  logic lane_rst_n;

  logic [1:0]                            stream;
  logic                                  frame_start;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]      samples_i;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]      samples_q;
  logic [TAPS-1:0][2*TAP_BITS-1:0]       taps;
  word_tag_t                             tag_select;
  word_tag_t                             tag_partial;
  word_tag_t                             tag_product;

  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]    real_real;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]    imag_imag;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]    real_imag;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]    imag_real;

  logic [ACC_WIDTH-1:0]                  sum_i;
  logic [ACC_WIDTH-1:0]                  carry_i;
  logic [ACC_WIDTH-1:0]                  sum_q;
  logic [ACC_WIDTH-1:0]                  carry_q;
  word_tag_t                             tag_sum;

  logic [OUT_BITS-1:0]                   result_i;
  logic [OUT_BITS-1:0]                   result_q;
  logic                                  result_valid;
  logic                                  result_frame;
  logic                                  result_capture;
  logic                                  capture_start;

  // chains are stitched into the netlist after placement
  assign scan_out = '0;

  // reset retiming
  reset_sync u_reset_sync (
    .clk      (clk_sym),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  // input register and delay line
  lane_input u_input (
    .clk_dsp    (clk_dsp),
    .rst_n      (lane_rst_n),
    .bc_data    (bc_data),
    .bc_valid   (bc_valid),
    .bc_frame   (bc_frame),
    .bc_cap     (bc_cap),
    .bc_first   (bc_first),
    .stream     (stream),
    .frame_start(frame_start),
    .samples_i  (samples_i),
    .samples_q  (samples_q),
    .tag        (tag_select)
  );

  // tap banks and tap select
  tap_bank u_taps (
    .clk_dsp      (clk_dsp),
    .clk_upd      (clk_upd),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .tap_swap_done(tap_swap_done),
    .stream       (stream),
    .frame_start  (frame_start),
    .taps         (taps)
  );

  // multipliers
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [TAP_BITS-1:0] tap_i;
    logic [TAP_BITS-1:0] tap_q;

    assign tap_i = taps[t][2*TAP_BITS-1:TAP_BITS];
    assign tap_q = taps[t][TAP_BITS-1:0];

    booth_multiplier u_real_real (
      .clk    (clk_dsp),
      .sample (samples_i[t]),
      .tap    (tap_i),
      .product(real_real[t])
    );

    booth_multiplier u_imag_imag (
      .clk    (clk_dsp),
      .sample (samples_q[t]),
      .tap    (tap_q),
      .product(imag_imag[t])
    );

    booth_multiplier u_real_imag (
      .clk    (clk_dsp),
      .sample (samples_i[t]),
      .tap    (tap_q),
      .product(real_imag[t])
    );

    booth_multiplier u_imag_real (
      .clk    (clk_dsp),
      .sample (samples_q[t]),
      .tap    (tap_i),
      .product(imag_real[t])
    );
  end

  always_ff @(posedge clk_dsp) begin
    tag_partial <= tag_select;
    tag_product <= tag_partial;
    tag_sum <= tag_product;
  end

  // tap sum, accumulator and result register
  tap_sum #(
    .TAP_COUNT    (TAPS),
    .PRODUCT_WIDTH(PRODUCT_WIDTH),
    .ACC_WIDTH    (ACC_WIDTH)
  ) u_tap_sum (
    .clk      (clk_dsp),
    .real_real(real_real),
    .imag_imag(imag_imag),
    .real_imag(real_imag),
    .imag_real(imag_real),
    .sum_i    (sum_i),
    .carry_i  (carry_i),
    .sum_q    (sum_q),
    .carry_q  (carry_q)
  );

  accumulator #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_accumulator (
    .clk_dsp       (clk_dsp),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .sum_i         (sum_i),
    .carry_i       (carry_i),
    .sum_q         (sum_q),
    .carry_q       (carry_q),
    .tag           (tag_sum),
    .result_i      (result_i),
    .result_q      (result_q),
    .result_valid  (result_valid),
    .result_frame  (result_frame),
    .result_capture(result_capture)
  );

  // rotator and output register
  rotator u_rotator (
    .clk_sym       (clk_sym),
    .rst_n         (lane_rst_n),
    .result_i      (result_i),
    .result_q      (result_q),
    .result_valid  (result_valid),
    .result_frame  (result_frame),
    .result_capture(result_capture),
    .rot_phase     (rot_phase),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .capture_start (capture_start)
  );

  output_capture u_capture (
    .clk_sym   (clk_sym),
    .clk_upd   (clk_upd),
    .rst_n     (lane_rst_n),
    .start     (capture_start),
    .out_i     (out_i),
    .out_q     (out_q),
    .cap_re    (cap_re),
    .cap_addr  (cap_addr),
    .cap_rdata (cap_rdata),
    .cap_clear (cap_clear),
    .cap_closed(cap_closed)
  );

endmodule
