`timescale 1ns/1ps

module xcheck_tb;

  localparam real DSP_HALF = 2.941;
  localparam real RING_HALF = 20.0;
  localparam real SCAN_HALF = 25.0;

  logic        clk_dsp = 0;
  logic        clk_ring = 0;
  logic        scan_clk = 0;
  logic        rst_n = 1;
  logic        rst_ring_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [29:0] scan_in = '0;
  wire  [29:0] scan_out;
  logic [47:0] in_i = '0;
  logic [47:0] in_q = '0;
  logic        in_valid = 0;
  logic        in_frame = 0;
  logic [47:0] ph_word = '0;
  wire  [55:0] out_i;
  wire  [55:0] out_q;
  wire         out_valid;
  wire         out_frame;
  logic [31:0] rpt_data = '0;
  logic        rpt_valid = 0;
  wire         rpt_ready;
  logic [7:0]  ring_in = '0;
  wire  [7:0]  ring_out;
  wire         div_sync_w;
  wire         div_sync_e;
  wire         div_sync_n;

  prc_top dut (
    .clk_dsp    (clk_dsp),
    .clk_ring   (clk_ring),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_valid   (in_valid),
    .in_frame   (in_frame),
    .ph_word    (ph_word),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_valid  (out_valid),
    .out_frame  (out_frame),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .div_sync_w (div_sync_w),
    .div_sync_e (div_sync_e),
    .div_sync_n (div_sync_n)
  );

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(RING_HALF) clk_ring = ~clk_ring;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // options
  int dsp_cycles = 4000;
  bit hold_reset = 0;

  // control outputs
  // sampled mid-cycle on both functional clocks, because a zero-delay run may show a
  // value for one delta step on an edge
  bit   control_judged = 0;
  int   control_samples = 0;
  int   control_errors = 0;

  // read the ports directly. a continuous assignment that gathered them into one vector
  // read 0 for an unknown out_valid in the simulator and hid a missing reset.
  task automatic judge_control(string clock_name);
    if (!control_judged)
      return;
    control_samples++;
    if ($isunknown({out_valid, out_frame, rpt_ready, ring_out, div_sync_w, div_sync_e, div_sync_n})) begin
      control_errors++;
      if (control_errors <= 10)
        $display("%0.3f ns (%s): unknown control output out_valid=%b out_frame=%b rpt_ready=%b ring_out=%b div_sync=%b%b%b",
                 $realtime, clock_name, out_valid, out_frame, rpt_ready, ring_out,
                 div_sync_w, div_sync_e, div_sync_n);
    end
  endtask

  always @(negedge clk_dsp) judge_control("clk_dsp");
  always @(negedge clk_ring) judge_control("clk_ring");

  // data outputs
  bit   data_judged = 0;
  int   data_samples = 0;
  int   data_errors = 0;

  always @(negedge clk_dsp) begin
    if (data_judged) begin
      data_samples++;
      if ($isunknown({out_i, out_q})) begin
        data_errors++;
        if (data_errors <= 10)
          $display("%0.3f ns: unknown data output out_i=%h out_q=%h", $realtime, out_i, out_q);
      end
    end
  end

  // common edges from the divider phase outputs
  bit common_next = 0;
  int sym_edges = 0;

  always @(negedge clk_dsp) common_next = (div_sync_w === 1'b1);

  always @(posedge clk_dsp) begin
    if (common_next)
      sym_edges++;
  end

  // west samples
  // driven 2 ns after a common edge, clear of every clock edge, with a frame strobe every
  // 64 samples and a gap in every ninth slot
  int sample_count = 0;
  int frames_offered = 0;
  int first_frame_after_ready = -1;
  int ready_edge = -1;

  always @(posedge clk_dsp) begin
    if (common_next) begin
      #2;
      sample_count++;
      in_valid <= (sample_count % 9) != 0;
      in_frame <= (sample_count % 64) == 1;
      in_i <= {$urandom, $urandom};
      in_q <= {$urandom, $urandom};
      ph_word <= {4{12'(sample_count * 7)}};
      if ((sample_count % 64) == 1 && (sample_count % 9) != 0) begin
        frames_offered++;
        if (ready_edge >= 0 && first_frame_after_ready < 0)
          first_frame_after_ready = sym_edges + 1;
      end
    end
  end

  always @(posedge clk_dsp) begin
    if (rpt_ready === 1'b1 && ready_edge < 0) begin
      ready_edge = sym_edges;
      $display("xcheck: rpt_ready high at %0.3f ns, clk_sym edge %0d", $realtime, sym_edges);
    end
  end

  // ring read of ID
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address);
    logic [7:0] bytes [12];
    bytes = '{header, address, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      ring_in <= bytes[i];
    end
    @(negedge clk_ring);
    ring_in <= 8'h00;
  endtask

  logic [7:0] ring_seen [$];

  always @(posedge clk_ring) begin
    if (control_judged && ring_out !== 8'h00)
      ring_seen.push_back(ring_out);
  end

  // one report, dropped because no window is closed
  task automatic offer_report();
    @(posedge clk_dsp iff common_next);
    #2;
    rpt_data <= {2'd1, 9'd5, 1'b1, 10'd3, 10'd1021};
    rpt_valid <= 1'b1;
    repeat (8) @(posedge clk_dsp);
    #1;
    rpt_valid <= 1'b0;
  endtask

  initial begin
    if ($test$plusargs("hold_reset"))
      hold_reset = 1;
    void'($value$plusargs("dsp_cycles=%d", dsp_cycles));

    // power-up reset, asserted after time 0 so that the falling edge exists
    #13.3;
    $display("xcheck: before reset out_valid=%b rpt_ready=%b ring_out=%b div_sync_w=%b, data unknown %0d",
             out_valid, rpt_ready, ring_out, div_sync_w, $isunknown({out_i, out_q}));
    if (!hold_reset) begin
      rst_n = 0;
      rst_ring_n = 0;
    end
    #1;
    control_judged = 1;

    repeat (20) @(posedge clk_dsp);
    #1.7;
    rst_n = 1;
    #9.1;
    rst_ring_n = 1;

    fork
      begin
        repeat (60) @(posedge clk_ring);
        ring_frame(8'h80, 8'h00);
      end
      begin
        wait (ready_edge >= 0);
        offer_report();
      end
      begin
        // the first frame strobe after rpt_ready carries the first swap, and its
        // output leaves 7 clk_sym cycles later
        wait (first_frame_after_ready >= 0);
        wait (sym_edges >= first_frame_after_ready + 7);
        @(negedge clk_dsp);
        data_judged = 1;
        $display("xcheck: data outputs judged from %0.3f ns, clk_sym edge %0d", $realtime, sym_edges);
      end
    join_none

    repeat (dsp_cycles) @(posedge clk_dsp);

    $display("xcheck: %0d clk_dsp cycles, %0d clk_sym edges, %0d frames offered",
             dsp_cycles, sym_edges, frames_offered);
    $display("xcheck: control outputs sampled %0d times, %0d unknown", control_samples, control_errors);
    $display("xcheck: data outputs sampled %0d times, %0d unknown", data_samples, data_errors);
    $display("xcheck: ring bytes answered %0d: %p", ring_seen.size(), ring_seen);
    if (ready_edge < 0)
      $display("xcheck: rpt_ready never rose");
    if (!data_judged)
      $display("xcheck: data outputs never judged");

    if (control_errors == 0 && data_errors == 0 && data_judged && ready_edge >= 0) begin
      $display("xcheck PASS");
      $finish;
    end else begin
      $fatal(1, "xcheck FAIL");
    end
  end

endmodule
