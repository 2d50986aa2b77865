`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 30;

  logic              scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [55:0]       out_i;
  wire  [55:0]       out_q;
  wire               out_valid;
  wire               out_frame;
  wire               rpt_ready;
  wire  [7:0]        ring_out;
  wire               div_sync_w;
  wire               div_sync_e;
  wire               div_sync_n;

  // shift mode, the functional clocks held low so that only the bypass can clock
  prc_top dut (
    .clk_dsp    (1'b0),
    .clk_ring   (1'b0),
    .scan_clk   (scan_clk),
    .rst_n      (1'b1),
    .rst_ring_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_i       (48'd0),
    .in_q       (48'd0),
    .in_valid   (1'b0),
    .in_frame   (1'b0),
    .ph_word    (48'd0),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_valid  (out_valid),
    .out_frame  (out_frame),
    .rpt_data   (32'd0),
    .rpt_valid  (1'b0),
    .rpt_ready  (rpt_ready),
    .ring_in    (8'd0),
    .ring_out   (ring_out),
    .div_sync_w (div_sync_w),
    .div_sync_e (div_sync_e),
    .div_sync_n (div_sync_n)
  );

  `include "scan_shift.svh"

  initial begin
    read_chain_lengths();
    make_stimulus();
    shift_and_compare();
    report();
  end

endmodule
