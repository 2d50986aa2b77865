module prc_top (
  input  logic        clk_dsp,
  input  logic        clk_ring,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [29:0] scan_in,
  output logic [29:0] scan_out,
  input  logic [47:0] in_i,
  input  logic [47:0] in_q,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [47:0] ph_word,
  output logic [55:0] out_i,
  output logic [55:0] out_q,
  output logic        out_valid,
  output logic        out_frame,
  input  logic [31:0] rpt_data,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        div_sync_w,
  output logic        div_sync_e,
  output logic        div_sync_n
);

  logic         clk_dsp_tree;
  logic         clk_sym;
  logic         clk_upd;
  logic         clk_ring_tree;
  logic         rst_domain_n;

  logic [47:0]  sample_i;
  logic [47:0]  sample_q;
  logic         sample_valid;
  logic         sample_frame;
  logic         sample_cap;
  logic [47:0]  phase_word;
  logic         win_arm;
  logic         win_started;
  logic         window_start;

  logic [23:0]  serial_data;
  logic         serial_valid;
  logic         serial_frame;
  logic         serial_cap;
  logic         serial_first;

  logic [23:0]  bc_data;
  logic         bc_valid;
  logic         bc_frame;
  logic         bc_cap;
  logic         bc_first;

  logic [3:0]   loop_kp;
  logic [3:0]   loop_ki;
  logic [7:0]   loop_thr;
  logic [3:0]   loop_lock;
  logic [47:0]  rot_phase;
  logic [3:0]   rot_lock;

  logic [3:0]   in_cap_re;
  logic [35:0]  in_cap_addr;
  logic [127:0] in_cap_rdata;
  logic [3:0]   in_cap_closed;
  logic [3:0]   win_lock_lost;
  logic [3:0]   in_cap_writing;

  logic         tap_we;
  logic [3:0]   tap_addr;
  logic [127:0] tap_data;
  logic         tap_swap;
  logic [3:0]   tap_swap_done;
  logic         cap_re;
  logic [8:0]   cap_addr;
  logic [127:0] cap_rdata;
  logic         cap_clear;
  logic [3:0]   cap_closed;

  logic [55:0]  lane_i;
  logic [55:0]  lane_q;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_frame;

  logic [3:0]   mute;
  logic         offset;
  logic [3:0]   mute_applied;
  logic         mute_record;

  // the top's own chains and the ring chain are stitched after placement
  assign scan_out[29:24] = 6'b000000;

  // clocks and resets
  clock_reset u_clock_reset (
    .clk_dsp       (clk_dsp),
    .scan_clk      (scan_clk),
    .clk_ring      (clk_ring),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clk_dsp_tree  (clk_dsp_tree),
    .clk_sym       (clk_sym),
    .clk_upd       (clk_upd),
    .clk_ring_tree (clk_ring_tree),
    .rst_domain_n  (rst_domain_n)
  );

  // west inputs
  input_regs u_input (
    .clk_sym      (clk_sym),
    .rst_n        (rst_domain_n),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_valid     (in_valid),
    .in_frame     (in_frame),
    .ph_word      (ph_word),
    .win_arm      (win_arm),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_frame (sample_frame),
    .sample_cap   (sample_cap),
    .phase_word   (phase_word),
    .win_started  (win_started),
    .window_start (window_start)
  );

  // serializer and broadcast
  serializer u_serializer (
    .clk_dsp      (clk_dsp_tree),
    .clk_sym      (clk_sym),
    .rst_n        (rst_domain_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_frame (sample_frame),
    .sample_cap   (sample_cap),
    .serial_data  (serial_data),
    .serial_valid (serial_valid),
    .serial_frame (serial_frame),
    .serial_cap   (serial_cap),
    .serial_first (serial_first),
    .div_sync_w   (div_sync_w),
    .div_sync_e   (div_sync_e),
    .div_sync_n   (div_sync_n)
  );

  broadcast u_broadcast (
    .clk_dsp      (clk_dsp_tree),
    .rst_n        (rst_domain_n),
    .serial_data  (serial_data),
    .serial_valid (serial_valid),
    .serial_frame (serial_frame),
    .serial_cap   (serial_cap),
    .serial_first (serial_first),
    .bc_data      (bc_data),
    .bc_valid     (bc_valid),
    .bc_frame     (bc_frame),
    .bc_cap       (bc_cap),
    .bc_first     (bc_first)
  );

  // phase tracking loops
  phase_loop u_loop0 (
    .clk_sym    (clk_sym),
    .rst_n      (rst_domain_n),
    .phase_word (phase_word[11:0]),
    .kp         (loop_kp),
    .ki         (loop_ki),
    .thr        (loop_thr),
    .lock       (loop_lock[0]),
    .rot_phase  (rot_phase[11:0]),
    .rot_lock   (rot_lock[0])
  );

  phase_loop u_loop1 (
    .clk_sym    (clk_sym),
    .rst_n      (rst_domain_n),
    .phase_word (phase_word[23:12]),
    .kp         (loop_kp),
    .ki         (loop_ki),
    .thr        (loop_thr),
    .lock       (loop_lock[1]),
    .rot_phase  (rot_phase[23:12]),
    .rot_lock   (rot_lock[1])
  );

  phase_loop u_loop2 (
    .clk_sym    (clk_sym),
    .rst_n      (rst_domain_n),
    .phase_word (phase_word[35:24]),
    .kp         (loop_kp),
    .ki         (loop_ki),
    .thr        (loop_thr),
    .lock       (loop_lock[2]),
    .rot_phase  (rot_phase[35:24]),
    .rot_lock   (rot_lock[2])
  );

  phase_loop u_loop3 (
    .clk_sym    (clk_sym),
    .rst_n      (rst_domain_n),
    .phase_word (phase_word[47:36]),
    .kp         (loop_kp),
    .ki         (loop_ki),
    .thr        (loop_thr),
    .lock       (loop_lock[3]),
    .rot_phase  (rot_phase[47:36]),
    .rot_lock   (rot_lock[3])
  );

  // input captures
  input_capture u_in_cap0 (
    .clk_sym      (clk_sym),
    .clk_upd      (clk_upd),
    .rst_n        (rst_domain_n),
    .sample_i     (sample_i[11:0]),
    .sample_q     (sample_q[11:0]),
    .sample_cap   (sample_cap),
    .window_start (window_start),
    .rot_phase    (rot_phase[11:0]),
    .rot_lock     (rot_lock[0]),
    .rd_en        (in_cap_re[0]),
    .rd_addr      (in_cap_addr[8:0]),
    .rd_data      (in_cap_rdata[31:0]),
    .closed       (in_cap_closed[0]),
    .lock_lost    (win_lock_lost[0]),
    .writing      (in_cap_writing[0])
  );

  input_capture u_in_cap1 (
    .clk_sym      (clk_sym),
    .clk_upd      (clk_upd),
    .rst_n        (rst_domain_n),
    .sample_i     (sample_i[23:12]),
    .sample_q     (sample_q[23:12]),
    .sample_cap   (sample_cap),
    .window_start (window_start),
    .rot_phase    (rot_phase[23:12]),
    .rot_lock     (rot_lock[1]),
    .rd_en        (in_cap_re[1]),
    .rd_addr      (in_cap_addr[17:9]),
    .rd_data      (in_cap_rdata[63:32]),
    .closed       (in_cap_closed[1]),
    .lock_lost    (win_lock_lost[1]),
    .writing      (in_cap_writing[1])
  );

  input_capture u_in_cap2 (
    .clk_sym      (clk_sym),
    .clk_upd      (clk_upd),
    .rst_n        (rst_domain_n),
    .sample_i     (sample_i[35:24]),
    .sample_q     (sample_q[35:24]),
    .sample_cap   (sample_cap),
    .window_start (window_start),
    .rot_phase    (rot_phase[35:24]),
    .rot_lock     (rot_lock[2]),
    .rd_en        (in_cap_re[2]),
    .rd_addr      (in_cap_addr[26:18]),
    .rd_data      (in_cap_rdata[95:64]),
    .closed       (in_cap_closed[2]),
    .lock_lost    (win_lock_lost[2]),
    .writing      (in_cap_writing[2])
  );

  input_capture u_in_cap3 (
    .clk_sym      (clk_sym),
    .clk_upd      (clk_upd),
    .rst_n        (rst_domain_n),
    .sample_i     (sample_i[47:36]),
    .sample_q     (sample_q[47:36]),
    .sample_cap   (sample_cap),
    .window_start (window_start),
    .rot_phase    (rot_phase[47:36]),
    .rot_lock     (rot_lock[3]),
    .rd_en        (in_cap_re[3]),
    .rd_addr      (in_cap_addr[35:27]),
    .rd_data      (in_cap_rdata[127:96]),
    .closed       (in_cap_closed[3]),
    .lock_lost    (win_lock_lost[3]),
    .writing      (in_cap_writing[3])
  );

  // lanes
  prc_lane u_lane0 (
    .clk_dsp       (clk_dsp_tree),
    .clk_sym       (clk_sym),
    .clk_upd       (clk_upd),
    .rst_n         (rst_domain_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0]),
    .bc_data       (bc_data),
    .bc_valid      (bc_valid),
    .bc_frame      (bc_frame),
    .bc_cap        (bc_cap),
    .bc_first      (bc_first),
    .rot_phase     (rot_phase[11:0]),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data[31:0]),
    .tap_swap      (tap_swap),
    .tap_swap_done (tap_swap_done[0]),
    .cap_re        (cap_re),
    .cap_addr      (cap_addr),
    .cap_rdata     (cap_rdata[31:0]),
    .cap_clear     (cap_clear),
    .cap_closed    (cap_closed[0]),
    .out_i         (lane_i[13:0]),
    .out_q         (lane_q[13:0]),
    .out_valid     (lane_valid[0]),
    .out_frame     (lane_frame[0])
  );

  prc_lane u_lane1 (
    .clk_dsp       (clk_dsp_tree),
    .clk_sym       (clk_sym),
    .clk_upd       (clk_upd),
    .rst_n         (rst_domain_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6]),
    .bc_data       (bc_data),
    .bc_valid      (bc_valid),
    .bc_frame      (bc_frame),
    .bc_cap        (bc_cap),
    .bc_first      (bc_first),
    .rot_phase     (rot_phase[23:12]),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data[63:32]),
    .tap_swap      (tap_swap),
    .tap_swap_done (tap_swap_done[1]),
    .cap_re        (cap_re),
    .cap_addr      (cap_addr),
    .cap_rdata     (cap_rdata[63:32]),
    .cap_clear     (cap_clear),
    .cap_closed    (cap_closed[1]),
    .out_i         (lane_i[27:14]),
    .out_q         (lane_q[27:14]),
    .out_valid     (lane_valid[1]),
    .out_frame     (lane_frame[1])
  );

  prc_lane u_lane2 (
    .clk_dsp       (clk_dsp_tree),
    .clk_sym       (clk_sym),
    .clk_upd       (clk_upd),
    .rst_n         (rst_domain_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12]),
    .bc_data       (bc_data),
    .bc_valid      (bc_valid),
    .bc_frame      (bc_frame),
    .bc_cap        (bc_cap),
    .bc_first      (bc_first),
    .rot_phase     (rot_phase[35:24]),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data[95:64]),
    .tap_swap      (tap_swap),
    .tap_swap_done (tap_swap_done[2]),
    .cap_re        (cap_re),
    .cap_addr      (cap_addr),
    .cap_rdata     (cap_rdata[95:64]),
    .cap_clear     (cap_clear),
    .cap_closed    (cap_closed[2]),
    .out_i         (lane_i[41:28]),
    .out_q         (lane_q[41:28]),
    .out_valid     (lane_valid[2]),
    .out_frame     (lane_frame[2])
  );

  prc_lane u_lane3 (
    .clk_dsp       (clk_dsp_tree),
    .clk_sym       (clk_sym),
    .clk_upd       (clk_upd),
    .rst_n         (rst_domain_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18]),
    .bc_data       (bc_data),
    .bc_valid      (bc_valid),
    .bc_frame      (bc_frame),
    .bc_cap        (bc_cap),
    .bc_first      (bc_first),
    .rot_phase     (rot_phase[47:36]),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data[127:96]),
    .tap_swap      (tap_swap),
    .tap_swap_done (tap_swap_done[3]),
    .cap_re        (cap_re),
    .cap_addr      (cap_addr),
    .cap_rdata     (cap_rdata[127:96]),
    .cap_clear     (cap_clear),
    .cap_closed    (cap_closed[3]),
    .out_i         (lane_i[55:42]),
    .out_q         (lane_q[55:42]),
    .out_valid     (lane_valid[3]),
    .out_frame     (lane_frame[3])
  );

  // east outputs
  // the lanes leave reset together and carry identical flags, and lane 0 gives them
  // the four input captures write together, and capture 0 marks the window for the mute record
  gather u_gather (
    .clk_sym      (clk_sym),
    .rst_n        (rst_domain_n),
    .lane_i       (lane_i),
    .lane_q       (lane_q),
    .lane_valid   (lane_valid[0]),
    .lane_frame   (lane_frame[0]),
    .mute         (mute),
    .offset       (offset),
    .window_start (window_start),
    .window_write (in_cap_writing[0]),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .out_frame    (out_frame),
    .mute_applied (mute_applied),
    .mute_record  (mute_record)
  );

  // ring node, registers and update engine
  prc_control u_control (
    .clk_upd       (clk_upd),
    .clk_ring      (clk_ring_tree),
    .rst_upd_n     (rst_domain_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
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
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .loop_thr      (loop_thr),
    .loop_lock     (loop_lock),
    .mute          (mute),
    .offset        (offset),
    .mute_applied  (mute_applied),
    .mute_record   (mute_record)
  );

endmodule
