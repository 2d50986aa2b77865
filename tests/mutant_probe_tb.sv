`timescale 1ns/1ps

module mutant_probe_tb;

  localparam real DSP_HALF = 2.941;
  localparam real RING_HALF = 20.0;
  localparam real SCAN_HALF = 25.0;
  localparam int REALIGN_CYCLES = 8;
  localparam real TIME_LIMIT_NS = 200000.0;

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

  int errors = 0;
  int shown [string];

  // at most three lines of each kind, so that one fault does not hide another
  function automatic void fail(string kind, string text);
    errors++;
    if (!shown.exists(kind))
      shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 3)
      $display("%0.3f ns: FAIL %s", $realtime, text);
  endfunction

  // flag registers in reset
  // These are implementation checks. The specification only states that nothing is
  // accepted in reset, and these flags flush before any port could show them.
  function automatic void flag_clear(string name, logic value, string moment);
    if (value !== 1'b0)
      fail({name, moment}, $sformatf("%s is %b %s", name, value, moment));
  endfunction

  function automatic void check_top_flags(string moment);
    flag_clear("u_serializer.serial_valid", dut.u_serializer.serial_valid, moment);
    flag_clear("u_broadcast.bc_valid", dut.u_broadcast.bc_valid, moment);
  endfunction

  function automatic void check_lane_flags(string moment);
    flag_clear("u_lane0.u_input.frame_q", dut.u_lane0.u_input.frame_q, moment);
    flag_clear("u_lane1.u_input.frame_q", dut.u_lane1.u_input.frame_q, moment);
    flag_clear("u_lane2.u_input.frame_q", dut.u_lane2.u_input.frame_q, moment);
    flag_clear("u_lane3.u_input.frame_q", dut.u_lane3.u_input.frame_q, moment);
    flag_clear("u_lane0.u_input.capture_q", dut.u_lane0.u_input.capture_q, moment);
    flag_clear("u_lane1.u_input.capture_q", dut.u_lane1.u_input.capture_q, moment);
    flag_clear("u_lane2.u_input.capture_q", dut.u_lane2.u_input.capture_q, moment);
    flag_clear("u_lane3.u_input.capture_q", dut.u_lane3.u_input.capture_q, moment);
    flag_clear("u_lane0.u_rotator.rotated_capture", dut.u_lane0.u_rotator.rotated_capture, moment);
    flag_clear("u_lane1.u_rotator.rotated_capture", dut.u_lane1.u_rotator.rotated_capture, moment);
    flag_clear("u_lane2.u_rotator.rotated_capture", dut.u_lane2.u_rotator.rotated_capture, moment);
    flag_clear("u_lane3.u_rotator.rotated_capture", dut.u_lane3.u_rotator.rotated_capture, moment);
    flag_clear("u_lane0.u_accumulator.level_valid", dut.u_lane0.u_accumulator.level_valid, moment);
    flag_clear("u_lane1.u_accumulator.level_valid", dut.u_lane1.u_accumulator.level_valid, moment);
    flag_clear("u_lane2.u_accumulator.level_valid", dut.u_lane2.u_accumulator.level_valid, moment);
    flag_clear("u_lane3.u_accumulator.level_valid", dut.u_lane3.u_accumulator.level_valid, moment);

    // gate term, low so that the clk_dsp gates pass every edge in reset
    flag_clear("u_lane0.running", dut.u_lane0.running, moment);
    flag_clear("u_lane1.running", dut.u_lane1.running, moment);
    flag_clear("u_lane2.running", dut.u_lane2.running, moment);
    flag_clear("u_lane3.running", dut.u_lane3.running, moment);
  endfunction

  bit judged = 0;
  int reset_samples = 0;

  always @(negedge clk_dsp) begin
    if (judged && dut.rst_domain_n !== 1'b1) begin
      reset_samples++;
      check_top_flags("while the domain is in reset");
    end
    if (judged && dut.u_lane1.lane_rst_n !== 1'b1)
      check_lane_flags("while the lane is in reset");
  end

  // divider phase
  // div_sync_w is high in the clk_dsp cycle that ends on a common edge. clk_sym is high
  // for two clk_dsp cycles and low for two, so that cycle is the second low one.
  logic sym_previous = 1'b1;
  bit   common_next = 0;
  bit   phase_judged = 0;
  int   phase_samples = 0;
  int   phase_errors = 0;
  int   disturbed_cycles = 1000;
  int   disturbed_misses = 0;
  logic [1:0] disturbed_phase;

  always @(negedge clk_dsp) begin
    logic expected;
    expected = (dut.rst_domain_n === 1'b1) && (dut.clk_sym === 1'b0) && (sym_previous === 1'b0);
    sym_previous = dut.clk_sym;
    common_next = expected;
    disturbed_cycles++;
    if (phase_judged) begin
      phase_samples++;
      if (div_sync_w !== expected) begin
        if (disturbed_cycles <= REALIGN_CYCLES) begin
          disturbed_misses++;
        end else begin
          phase_errors++;
          fail("div_sync", $sformatf("div_sync_w is %b, expected %b, %0d clk_dsp cycles after the disturbance",
                         div_sync_w, expected, disturbed_cycles));
        end
      end
    end
  end

  // estimate memory reads
  // An implementation check as well. The macro's read enable may only be high on the
  // engine's read steps, because a read during a write is a write-through in the macro.
  int est_reads = 0;
  int est_writes = 0;

  always @(negedge clk_dsp) begin
    if (judged) begin
      if (dut.u_control.u_engine.u_est_mem.u_macro.A_REN !== 1'b0) begin
        if (dut.u_control.u_engine.est_mem_en === 1'b1 && dut.u_control.u_engine.est_mem_we === 1'b0)
          est_reads++;
        else
          fail("est_mem", $sformatf("estimate memory A_REN is %b with en=%b we=%b",
                         dut.u_control.u_engine.u_est_mem.u_macro.A_REN,
                         dut.u_control.u_engine.est_mem_en, dut.u_control.u_engine.est_mem_we));
      end
      if (dut.u_control.u_engine.est_mem_en === 1'b1 && dut.u_control.u_engine.est_mem_we === 1'b1)
        est_writes++;
    end
  end

  // west samples
  // driven 2 ns after a common edge, with a frame strobe every 64 samples and a gap
  // in every ninth slot. Samples are offered in reset too, where they must be dropped.
  int sample_count = 0;

  always @(posedge clk_dsp) begin
    if (common_next || dut.rst_domain_n !== 1'b1) begin
      #2;
      sample_count++;
      in_valid <= (sample_count % 9) != 0;
      in_frame <= (sample_count % 64) == 1;
      in_i <= {$urandom, $urandom};
      in_q <= {$urandom, $urandom};
      ph_word <= {4{12'(sample_count * 7)}};
    end
  end

  // ring write
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] bytes [12];
    bytes = '{8'h88, address, value[15:8], value[7:0], 8'h00, 8'h00, 8'h00, 8'h00,
              8'h00, 8'h00, 8'h00, 8'h00};
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      ring_in <= bytes[i];
    end
    @(negedge clk_ring);
    ring_in <= 8'h00;
  endtask

  // one report with last set, held until taken
  task automatic offer_last_report();
    @(negedge clk_dsp);
    rpt_data <= {2'd1, 9'd5, 1'b1, 10'd3, 10'd1021};
    rpt_valid <= 1'b1;
    do
      @(posedge dut.clk_upd);
    while (rpt_ready !== 1'b1);
    #1;
    rpt_valid <= 1'b0;
  endtask

  task automatic reset_pulse(string moment);
    rst_n = 0;
    #0.1;
    check_top_flags(moment);
    check_lane_flags(moment);
    repeat (20) @(posedge clk_dsp);
    #1.7;
    rst_n = 1;
  endtask

  task automatic wait_ready(string name);
    wait (rpt_ready === 1'b1);
    $display("mutant_probe: rpt_ready high at %0.3f ns after %s", $realtime, name);
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $fatal(1, "mutant_probe FAIL: watchdog at %0.3f ns", $realtime);
  end

  initial begin
    // power-up reset, asserted after time 0 so that the falling edge exists
    #13.3;
    rst_ring_n = 0;
    judged = 1;
    reset_pulse("0.1 ns after power-up reset");
    #9.1;
    rst_ring_n = 1;
    wait_ready("power-up reset");
    phase_judged = 1;

    // stream phase disturbed in each slot
    for (int slot = 0; slot < 4; slot++) begin
      repeat (40 + slot) @(posedge clk_dsp);
      #1;
      disturbed_phase = dut.u_serializer.stream_phase + 2'd1;
      force dut.u_serializer.stream_phase = disturbed_phase;
      release dut.u_serializer.stream_phase;
      disturbed_cycles = 0;
    end
    repeat (100) @(posedge clk_dsp);
    $display("mutant_probe: stream phase disturbed 4 times, %0d cycles off within %0d cycles of a disturbance",
             disturbed_misses, REALIGN_CYCLES);
    if (disturbed_misses == 0)
      fail("disturbance", "the disturbances of the stream phase never showed at div_sync_w");

    // one window and its update, so that the engine reads the estimate memory
    ring_write(8'h01, 16'h0003);
    wait (dut.u_lane1.u_rotator.rotated_capture === 1'b1);
    $display("mutant_probe: lane 1 capture started at %0.3f ns", $realtime);
    wait (dut.cap_closed === 4'hF && dut.in_cap_closed === 4'hF);
    $display("mutant_probe: window closed at %0.3f ns", $realtime);
    repeat (40) @(posedge clk_dsp);
    offer_last_report();
    wait (rpt_ready === 1'b0);
    wait_ready("the update");
    $display("mutant_probe: estimate memory reads %0d, writes %0d", est_reads, est_writes);
    if (est_reads == 0)
      fail("est_reads", "the engine never read the estimate memory");

    // reset while lane 1 takes a frame strobe
    wait (dut.u_lane1.u_input.frame_q === 1'b1);
    #0.5;
    $display("mutant_probe: reset at %0.3f ns with serial_valid=%b bc_valid=%b lane 1 frame_q=%b lane 0 level_valid=%b lane 2 running=%b",
             $realtime, dut.u_serializer.serial_valid, dut.u_broadcast.bc_valid,
             dut.u_lane1.u_input.frame_q, dut.u_lane0.u_accumulator.level_valid, dut.u_lane2.running);
    reset_pulse("0.1 ns after a reset at a frame strobe");
    wait_ready("the frame strobe reset");

    // reset while lane 1 starts its output capture
    ring_write(8'h01, 16'h0003);
    wait (dut.u_lane1.u_rotator.rotated_capture === 1'b1);
    #0.5;
    $display("mutant_probe: reset at %0.3f ns with lane 1 rotated_capture=%b",
             $realtime, dut.u_lane1.u_rotator.rotated_capture);
    reset_pulse("0.1 ns after a reset at a capture start");
    wait_ready("the capture start reset");
    repeat (200) @(posedge clk_dsp);

    $display("mutant_probe: %0d clk_dsp samples in reset, %0d divider phase samples, %0d off",
             reset_samples, phase_samples, phase_errors);
    if (errors == 0) begin
      $display("mutant_probe PASS");
      $finish;
    end else begin
      $fatal(1, "mutant_probe FAIL: %0d errors", errors);
    end
  end

endmodule
