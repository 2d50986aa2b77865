module prc_control (
  input  logic         clk_upd,
  input  logic         clk_ring,
  input  logic         rst_upd_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic [31:0]  rpt_data,
  input  logic         rpt_valid,
  output logic         rpt_ready,
  output logic         tap_we,
  output logic [3:0]   tap_addr,
  output logic [127:0] tap_data,
  output logic         tap_swap,
  input  logic [3:0]   tap_swap_done,
  output logic         cap_re,
  output logic [8:0]   cap_addr,
  input  logic [127:0] cap_rdata,
  output logic         cap_clear,
  input  logic [3:0]   cap_closed,
  output logic [3:0]   in_cap_re,
  output logic [35:0]  in_cap_addr,
  input  logic [127:0] in_cap_rdata,
  input  logic [3:0]   in_cap_closed,
  output logic         win_arm,
  input  logic         win_started,
  input  logic [3:0]   win_lock_lost,
  output logic [3:0]   loop_kp,
  output logic [3:0]   loop_ki,
  output logic [7:0]   loop_thr,
  input  logic [3:0]   loop_lock,
  output logic [3:0]   mute,
  output logic         offset,
  input  logic [3:0]   mute_applied,
  input  logic         mute_record
);

  logic        ring_rst_n;
  logic        datapath_ring_rst_n;
  logic        ring_upd_rst_n;
  logic        ring_handshake_rst_n;
  logic        upd_handshake_rst_n;
  logic        frame_rst_n;
  logic        offset_rst_n;

  logic        req;
  logic        ack;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] answer_rdata;
  logic        answer_bad;

  logic        arm_pending;
  logic        arm_accept;
  logic        fetch_pending;
  logic        fetch_start;
  logic [5:0]  tap_sel;
  logic        update_en;
  logic [3:0]  step_mu;
  logic [3:0]  step_smooth;
  logic [12:0] level_limit;
  logic [14:0] status;
  logic [15:0] drop_count;
  logic [15:0] update_count;
  logic [15:0] tap_i;
  logic [15:0] tap_q;

  // reset synchronizers
  reset_sync u_ring_sync (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_datapath_ring_sync (
    .clk       (clk_ring),
    .rst_n     (rst_upd_n),
    .test_mode (test_mode),
    .rst_n_out (datapath_ring_rst_n)
  );

  reset_sync u_ring_upd_sync (
    .clk       (clk_upd),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_upd_rst_n)
  );

  // The handshake registers clear on either reset, each released in its own domain.
  assign ring_handshake_rst_n = ring_rst_n & datapath_ring_rst_n;
  assign upd_handshake_rst_n = rst_upd_n & ring_upd_rst_n;
  assign frame_rst_n = ring_rst_n | datapath_ring_rst_n;
  // OFFSET clears only while both resets are asserted, each as released in clk_upd.
  assign offset_rst_n = rst_upd_n | ring_upd_rst_n;

  ring_node u_ring (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .frame_rst_n     (frame_rst_n),
    .handshake_rst_n (ring_handshake_rst_n),
    .datapath_ready  (datapath_ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .req             (req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .ack             (ack),
    .answer_rdata    (answer_rdata),
    .answer_bad      (answer_bad)
  );

  reg_file u_regs (
    .clk             (clk_upd),
    .rst_n           (rst_upd_n),
    .handshake_rst_n (upd_handshake_rst_n),
    .offset_rst_n    (offset_rst_n),
    .req             (req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .ack             (ack),
    .answer_rdata    (answer_rdata),
    .answer_bad      (answer_bad),
    .arm_pending     (arm_pending),
    .arm_accept      (arm_accept),
    .update_en       (update_en),
    .step_mu         (step_mu),
    .step_smooth     (step_smooth),
    .level_limit     (level_limit),
    .loop_kp         (loop_kp),
    .loop_ki         (loop_ki),
    .loop_thr        (loop_thr),
    .tap_sel         (tap_sel),
    .fetch_pending   (fetch_pending),
    .fetch_start     (fetch_start),
    .status          (status),
    .drop_count      (drop_count),
    .update_count    (update_count),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .mute            (mute),
    .offset          (offset),
    .mute_applied    (mute_applied),
    .mute_record     (mute_record)
  );

  update_engine u_engine (
    .clk           (clk_upd),
    .rst_n         (rst_upd_n),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .arm_pending   (arm_pending),
    .arm_accept    (arm_accept),
    .fetch_pending (fetch_pending),
    .fetch_start   (fetch_start),
    .tap_sel       (tap_sel),
    .update_en     (update_en),
    .step_mu       (step_mu),
    .step_smooth   (step_smooth),
    .level_limit   (level_limit),
    .loop_lock     (loop_lock),
    .status        (status),
    .drop_count    (drop_count),
    .update_count  (update_count),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data),
    .tap_swap      (tap_swap),
    .tap_swap_done (tap_swap_done),
    .cap_re        (cap_re),
    .cap_addr      (cap_addr),
    .cap_rdata     (cap_rdata),
    .cap_clear     (cap_clear),
    .cap_closed    (cap_closed),
    .in_cap_re     (in_cap_re),
    .in_cap_addr   (in_cap_addr),
    .in_cap_rdata  (in_cap_rdata),
    .in_cap_closed (in_cap_closed),
    .win_arm       (win_arm),
    .win_started   (win_started),
    .win_lock_lost (win_lock_lost),
    .mute_hold     (mute_record)
  );

endmodule
