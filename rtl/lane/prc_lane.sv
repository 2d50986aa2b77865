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

  // bit count of the largest sum of a booth multiplier's rows, as the multipliers size them
  function automatic int row_width(input int operand_width, input int multiplicand_width);
    int     digits;
    longint largest;
    digits = (operand_width + 1) / 2;
    largest = ((longint'(1) << (multiplicand_width + 1)) * ((longint'(1) << (2 * digits)) - 1)) / 3;
    return $clog2(largest + 1);
  endfunction

  localparam int PRODUCT_WIDTH = SAMPLE_BITS + TAP_BITS;
  localparam int ACC_WIDTH = PRODUCT_WIDTH + 1 + $clog2(STREAMS * TAPS);
  localparam int WORD_BITS = 3 * SAMPLE_BITS + 1;
  localparam int ENTRY_BITS = 3 * TAP_BITS + 2;
  localparam int K1_WIDTH = row_width(SAMPLE_BITS + 1, TAP_BITS);
  localparam int K23_WIDTH = row_width(SAMPLE_BITS, TAP_BITS + 1);

  logic lane_rst_n;
  logic running;

  logic [1:0]                            stream;
  logic                                  frame_start;
  logic [TAPS-1:0][WORD_BITS-1:0]        words;
  logic [TAPS-1:0][ENTRY_BITS-1:0]       taps;
  word_tag_t                             tag_select;
  word_tag_t                             tag_partial;

  logic [TAPS-1:0][K1_WIDTH-1:0]         k1_sum;
  logic [TAPS-1:0][K1_WIDTH-1:0]         k1_carry;
  logic [TAPS-1:0][K23_WIDTH-1:0]        k2_sum;
  logic [TAPS-1:0][K23_WIDTH-1:0]        k2_carry;
  logic [TAPS-1:0][K23_WIDTH-1:0]        k3_sum;
  logic [TAPS-1:0][K23_WIDTH-1:0]        k3_carry;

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

  // open term of the clk_dsp clock gates
  // The gates pass every edge up to the first clk_dsp edge after the lane reset ends. The
  // term is a leaf of the clk_dsp tree, so that no reset path crosses to the gates at its root.
  always_ff @(posedge clk_dsp or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // input register and delay line
  lane_input u_input (
    .clk_dsp    (clk_dsp),
    .rst_n      (lane_rst_n),
    .bc_data    (bc_data),
    .bc_valid   (bc_valid),
    .bc_frame   (bc_frame),
    .bc_cap     (bc_cap),
    .bc_first   (bc_first),
    .running    (running),
    .scan_en    (scan_en),
    .stream     (stream),
    .frame_start(frame_start),
    .words      (words),
    .tag        (tag_select)
  );

  // tap banks and tap select
  tap_bank u_taps (
    .clk_dsp      (clk_dsp),
    .clk_upd      (clk_upd),
    .rst_n        (lane_rst_n),
    .running      (running),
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

  // multipliers, three a tap
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [SAMPLE_BITS-1:0] sample_i;
    logic [SAMPLE_BITS-1:0] sample_q;
    logic [SAMPLE_BITS:0]   sample_total;
    logic [TAP_BITS-1:0]    tap_i;
    logic [TAP_BITS:0]      tap_difference;
    logic [TAP_BITS:0]      tap_total;

    assign {sample_i, sample_q, sample_total} = words[t];
    assign {tap_i, tap_difference, tap_total} = taps[t];

    booth_multiplier #(
      .OPERAND_WIDTH     (SAMPLE_BITS + 1),
      .MULTIPLICAND_WIDTH(TAP_BITS)
    ) u_k1 (
      .clk         (clk_dsp),
      .operand     (sample_total),
      .multiplicand(tap_i),
      .sum         (k1_sum[t]),
      .carry       (k1_carry[t])
    );

    booth_multiplier #(
      .OPERAND_WIDTH     (SAMPLE_BITS),
      .MULTIPLICAND_WIDTH(TAP_BITS + 1)
    ) u_k2 (
      .clk         (clk_dsp),
      .operand     (sample_i),
      .multiplicand(tap_difference),
      .sum         (k2_sum[t]),
      .carry       (k2_carry[t])
    );

    booth_multiplier #(
      .OPERAND_WIDTH     (SAMPLE_BITS),
      .MULTIPLICAND_WIDTH(TAP_BITS + 1)
    ) u_k3 (
      .clk         (clk_dsp),
      .operand     (sample_q),
      .multiplicand(tap_total),
      .sum         (k3_sum[t]),
      .carry       (k3_carry[t])
    );
  end

  always_ff @(posedge clk_dsp) begin
    tag_partial <= tag_select;
    tag_sum <= tag_partial;
  end

  // tap sum, accumulator and result register
  tap_sum #(
    .TAP_COUNT   (TAPS),
    .SAMPLE_WIDTH(SAMPLE_BITS),
    .TAP_WIDTH   (TAP_BITS),
    .K1_WIDTH    (K1_WIDTH),
    .K23_WIDTH   (K23_WIDTH),
    .ACC_WIDTH   (ACC_WIDTH)
  ) u_tap_sum (
    .clk     (clk_dsp),
    .k1_sum  (k1_sum),
    .k1_carry(k1_carry),
    .k2_sum  (k2_sum),
    .k2_carry(k2_carry),
    .k3_sum  (k3_sum),
    .k3_carry(k3_carry),
    .sum_i   (sum_i),
    .carry_i (carry_i),
    .sum_q   (sum_q),
    .carry_q (carry_q)
  );

  accumulator #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_accumulator (
    .clk_dsp       (clk_dsp),
    .rst_n         (lane_rst_n),
    .running       (running),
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
