`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam int CHAINS = 6;

  logic              scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [13:0]       out_i;
  wire  [13:0]       out_q;
  wire               out_valid;
  wire               out_frame;
  wire  [31:0]       cap_rdata;
  wire               cap_closed;
  wire               tap_swap_done;

  // shift mode, every lane clock from the scan clock
  prc_lane dut (
    .clk_dsp       (scan_clk),
    .clk_sym       (scan_clk),
    .clk_upd       (scan_clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bc_data       (24'd0),
    .bc_valid      (1'b0),
    .bc_frame      (1'b0),
    .bc_cap        (1'b0),
    .bc_first      (1'b0),
    .rot_phase     (12'd0),
    .tap_we        (1'b0),
    .tap_addr      (4'd0),
    .tap_data      (32'd0),
    .tap_swap      (1'b0),
    .tap_swap_done (tap_swap_done),
    .cap_re        (1'b0),
    .cap_addr      (9'd0),
    .cap_rdata     (cap_rdata),
    .cap_clear     (1'b0),
    .cap_closed    (cap_closed),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .out_frame     (out_frame)
  );

  `include "scan_shift.svh"

  initial begin
    read_chain_lengths();
    make_stimulus();
    shift_and_compare();
    report();
  end

endmodule
