`timescale 1ns/1ps

module mutant_probe_lane_tb;

  localparam real DSP_HALF = 2.941;
  localparam int CLEAR_CYCLES = 4;
  localparam int WAIT_LIMIT = 4000;
  localparam real TIME_LIMIT_NS = 100000.0;

  logic        clk_dsp = 0;
  logic        clk_sym = 0;
  logic        clk_upd = 0;
  logic        rst_n = 1;
  wire  [5:0]  scan_out;
  logic [23:0] bc_data = 'x;
  logic        bc_valid = 1'bx;
  logic        bc_frame = 1'bx;
  logic        bc_cap = 1'bx;
  logic        bc_first = 1'bx;
  logic [11:0] rot_phase = '0;
  logic        tap_we = 0;
  logic [3:0]  tap_addr = '0;
  logic [31:0] tap_data = '0;
  logic        tap_swap = 0;
  wire         tap_swap_done;
  logic        cap_re = 0;
  logic [8:0]  cap_addr = '0;
  wire  [31:0] cap_rdata;
  logic        cap_clear = 0;
  wire         cap_closed;
  wire  [13:0] out_i;
  wire  [13:0] out_q;
  wire         out_valid;
  wire         out_frame;

  prc_lane dut (
    .clk_dsp      (clk_dsp),
    .clk_sym      (clk_sym),
    .clk_upd      (clk_upd),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out),
    .bc_data      (bc_data),
    .bc_valid     (bc_valid),
    .bc_frame     (bc_frame),
    .bc_cap       (bc_cap),
    .bc_first     (bc_first),
    .rot_phase    (rot_phase),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .tap_swap_done(tap_swap_done),
    .cap_re       (cap_re),
    .cap_addr     (cap_addr),
    .cap_rdata    (cap_rdata),
    .cap_clear    (cap_clear),
    .cap_closed   (cap_closed),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .out_frame    (out_frame)
  );

  always #(DSP_HALF) clk_dsp = ~clk_dsp;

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

  // dividers and broadcast bus
  // The divided clocks are driven from clk_dsp edges as the top's divider flops drive
  // them, so that zero-delay races between the domains are the same as in the top.
  // They stop low in reset and restart one clk_dsp cycle before a common edge. The word
  // of stream s is launched on the edge 2+s after the common edge that took the sample.
  bit         dividers_run = 0;
  bit         capture_request = 0;
  bit         sample_open = 0;
  logic [1:0] phase = 2'd3;
  int         dsp_edges = 0;
  int         common_edge = -10;
  int         swap_edge = -10;
  int         sample_count = 0;
  logic       sample_valid;
  logic       sample_frame;
  logic       sample_cap;

  always @(posedge clk_dsp) begin
    logic [1:0] stream;
    dsp_edges++;
    // the lane takes a frame start on this edge, so a swap may load the active bank on the next
    if (bc_first === 1'b1 && bc_frame === 1'b1 && bc_valid === 1'b1)
      swap_edge = dsp_edges + 1;
    if (dividers_run) begin
      phase = phase + 2'd1;
      clk_sym <= (phase < 2'd2);
      clk_upd <= !phase[0];
      if (phase == 2'd0) begin
        common_edge = dsp_edges;
        rot_phase <= 12'($urandom);
      end
    end else begin
      phase = 2'd3;
      clk_sym <= 1'b0;
      clk_upd <= 1'b0;
    end

    stream = phase + 2'd2;
    if (!dividers_run || rst_n !== 1'b1) begin
      sample_open = 0;
      bc_data <= '0;
      bc_valid <= 1'b0;
      bc_frame <= 1'b0;
      bc_cap <= 1'b0;
      bc_first <= 1'b0;
    end else begin
      if (stream == 2'd0) begin
        sample_open = 1;
        sample_count++;
        sample_valid = (sample_count % 9) != 0;
        sample_frame = (sample_count % 64) == 1;
        sample_cap = capture_request && sample_valid && sample_frame;
        if (sample_cap)
          capture_request = 0;
      end
      bc_data <= 24'($urandom);
      bc_valid <= sample_open && sample_valid;
      bc_frame <= sample_open && sample_frame;
      bc_cap <= sample_open && sample_cap;
      bc_first <= (stream == 2'd0);
    end
  end

  // flag registers in reset
  // These are implementation checks. The specification states only that nothing is
  // accepted in reset, and every flag below flushes before the lane could show it.
  bit judged = 0;
  int reset_samples = 0;

  function automatic void flag_clear(string name, logic value, string moment);
    if (value !== 1'b0)
      fail({name, moment}, $sformatf("%s is %b %s", name, value, moment));
  endfunction

  function automatic void check_flags(string moment);
    flag_clear("u_input.valid_q", dut.u_input.valid_q, moment);
    flag_clear("u_input.frame_q", dut.u_input.frame_q, moment);
    flag_clear("u_input.capture_q", dut.u_input.capture_q, moment);
    flag_clear("u_input.first_q", dut.u_input.first_q, moment);
    flag_clear("u_accumulator.level_capture", dut.u_accumulator.level_capture, moment);
    flag_clear("u_accumulator.result_capture", dut.u_accumulator.result_capture, moment);
    flag_clear("u_rotator.level_valid", dut.u_rotator.level_valid, moment);
    flag_clear("u_rotator.level_frame", dut.u_rotator.level_frame, moment);
    flag_clear("u_rotator.level_capture", dut.u_rotator.level_capture, moment);
    flag_clear("u_rotator.rotated_capture", dut.u_rotator.rotated_capture, moment);
    flag_clear("u_capture.write_enable", dut.u_capture.write_enable, moment);
    flag_clear("u_capture.closed", dut.u_capture.closed, moment);
  endfunction

  always @(negedge clk_dsp) begin
    if (judged && dut.lane_rst_n !== 1'b1) begin
      reset_samples++;
      check_flags("while the lane is in reset");
    end
  end

  // shadow bank writes
  // An implementation check. tap_we is a clk_upd input, and an entry that changes
  // between two rising edges of clk_upd is clocked on some other edge.
  realtime upd_rise = -1.0;
  int      shadow_changes = 0;

  always @(posedge clk_upd)
    upd_rise = $realtime;

  always @(dut.u_taps.shadow) begin
    if (judged && dut.lane_rst_n === 1'b1) begin
      shadow_changes++;
      if ($realtime != upd_rise)
        fail("shadow", $sformatf("shadow bank changed %0.3f ns after the last rising edge of clk_upd",
                       $realtime - upd_rise));
    end
  end

  // result register
  // The result register loads on clk_dsp edge E+13, two edges after the saturated sum
  // and one after the common edge, and holds across the next common edge.
  wire [32:0] result_word = {dut.u_accumulator.result_i, dut.u_accumulator.result_q,
                             dut.u_accumulator.result_valid, dut.u_accumulator.result_frame,
                             dut.u_accumulator.result_capture};
  realtime result_time = -1.0;
  int      result_changes = 0;

  always @(result_word) begin
    if (judged && dut.lane_rst_n === 1'b1 && $realtime != result_time) begin
      result_time = $realtime;
      result_changes++;
      if (dsp_edges != common_edge + 1)
        fail("result", $sformatf("result register changed on clk_dsp edge %0d after the common edge",
                       dsp_edges - common_edge));
    end
  end

  // history words and active bank
  // Implementation checks. A stream's history words load only on the edge after the
  // current word held that stream, edge s+1 after the common edge. The active bank loads
  // only while a swap is requested, on the edge after the lane took the stream-0 word of
  // a frame. The gates of both pass every edge in reset and the first clk_dsp edge after
  // it, where they reload the values that the reset left.
  realtime dsp_rise = -1.0;
  int      release_edge = -10;
  int      history_changes = 0;
  int      active_changes = 0;

  always @(posedge clk_dsp)
    dsp_rise = $realtime;

  always @(posedge dut.lane_rst_n)
    release_edge = dsp_edges + 1;

  for (genvar s = 0; s < 4; s++) begin : g_history
    always @(dut.u_input.history[s]) begin
      if (judged && dut.lane_rst_n === 1'b1 && dsp_edges != release_edge) begin
        history_changes++;
        if ($realtime != dsp_rise)
          fail("history_time", $sformatf("history of stream %0d changed %0.3f ns after the last rising edge of clk_dsp",
                               s, $realtime - dsp_rise));
        else if (dsp_edges - common_edge != (s + 1) % 4)
          fail("history", $sformatf("history of stream %0d changed on clk_dsp edge %0d after the common edge",
                          s, dsp_edges - common_edge));
      end
    end
  end

  always @(dut.u_taps.active) begin
    if (judged && dut.lane_rst_n === 1'b1 && dsp_edges != release_edge) begin
      active_changes++;
      if ($realtime != dsp_rise)
        fail("active_time", $sformatf("active bank changed %0.3f ns after the last rising edge of clk_dsp",
                            $realtime - dsp_rise));
      else if (dsp_edges != swap_edge)
        fail("active", $sformatf("active bank changed %0d clk_dsp edges after the last frame start was taken",
                       dsp_edges - swap_edge + 1));
      else if (tap_swap_done === tap_swap)
        fail("active_request", "active bank changed with no swap requested");
    end
  end

  // current word of a gap
  // An implementation check. A word taken with valid_q low loads the current word as
  // zero, whatever bc_data held. The bus carries random data in every gap, so a word
  // that kept its sample would show here.
  bit          gap_taken = 0;
  logic [23:0] gap_word;
  int          gap_words = 0;

  always @(negedge clk_dsp) begin
    if (judged && gap_taken && dut.lane_rst_n === 1'b1) begin
      gap_words++;
      if (dut.u_input.current !== '0)
        fail("gap", $sformatf("u_input.current is %h after gap word %h, expected 0",
                    dut.u_input.current, gap_word));
    end
    gap_word = dut.u_input.word_q;
    gap_taken = dut.lane_rst_n === 1'b1 && dut.u_input.valid_q === 1'b0 &&
                !$isunknown(gap_word) && gap_word != '0;
  end

  // accumulator range
  // An implementation check. With T = 3, 12-bit samples and 16-bit taps, every partial
  // sum of a sample, rounding half included, is at most 12 * 2^27 + 2^11 in magnitude,
  // so bit 32 of both accumulators equals bit 31 after every step. Steps before the
  // first restart after a reset are not judged, since they may add products that were
  // in flight when the reset came.
  localparam int ACC_BITS = 33;
  bit restart_due = 0;
  bit restarted = 0;
  int acc_steps = 0;

  function automatic void check_acc(string name, logic [ACC_BITS-1:0] value);
    if (value[ACC_BITS-1] !== value[ACC_BITS-2])
      fail(name, $sformatf("u_accumulator.%s is %h, bit %0d differs from bit %0d",
                 name, value, ACC_BITS - 1, ACC_BITS - 2));
  endfunction

  always @(negedge clk_dsp) begin
    if (dut.lane_rst_n !== 1'b1)
      restarted = 0;
    else if (restart_due)
      restarted = 1;
    if (judged && restarted && !$isunknown({dut.u_accumulator.acc_i, dut.u_accumulator.acc_q})) begin
      acc_steps++;
      check_acc("acc_i", dut.u_accumulator.acc_i);
      check_acc("acc_q", dut.u_accumulator.acc_q);
    end
    restart_due = dut.lane_rst_n === 1'b1 && dut.u_accumulator.tag.first === 1'b1;
  end

  // read register of the output capture
  // An implementation check. read_pending must be high exactly in the clk_upd cycle
  // after a read, because it is the wrapper's load enable for the read register.
  logic read_taken = 1'b0;
  int   pending_samples = 0;

  always @(posedge clk_upd)
    read_taken <= cap_re;

  always @(negedge clk_upd) begin
    if (judged && dut.lane_rst_n === 1'b1) begin
      pending_samples++;
      if (dut.u_capture.u_sram.read_pending !== read_taken)
        fail("read_pending", $sformatf("u_capture.u_sram.read_pending is %b, cap_re was %b at the last clk_upd edge",
                             dut.u_capture.u_sram.read_pending, read_taken));
    end
  end

  // window record and read data
  // The output register that was loaded with the start flag holds word 0 at the next
  // falling edge of clk_sym.
  logic [31:0] window_words [512];
  int          window_index = 512;
  int          address_taken = -1;
  int          address_due = -1;
  int          reads_compared = 0;

  always @(negedge clk_sym) begin
    if (dut.u_rotator.capture_start === 1'b1) begin
      window_index = 0;
    end else if (window_index < 512) begin
      window_words[window_index] = {out_i, out_q, 4'b0000};
      window_index++;
    end
  end

  always @(posedge clk_upd) begin
    address_due <= address_taken;
    address_taken <= cap_re ? int'(cap_addr) : -1;
  end

  always @(negedge clk_upd) begin
    if (address_due >= 0) begin
      reads_compared++;
      if (cap_rdata !== window_words[address_due])
        fail("cap_rdata", $sformatf("cap_rdata is %h for word %0d, expected %h",
                          cap_rdata, address_due, window_words[address_due]));
    end
  end

  // port trace, to compare a planted copy with the RTL
  int trace_file = 0;

  initial begin
    string trace_name;
    if ($value$plusargs("port_trace=%s", trace_name))
      trace_file = $fopen(trace_name, "w");
  end

  always @(negedge clk_upd) begin
    if (trace_file != 0)
      $fdisplay(trace_file, "%0.3f %h %h %b %b %b %b %h", $realtime, out_i, out_q, out_valid,
                out_frame, tap_swap_done, cap_closed, cap_rdata);
  end

  function automatic logic [15:0] small_tap();
    return 16'(signed'(12'($urandom)));
  endfunction

  task automatic write_taps();
    for (int address = 0; address < 16; address++) begin
      @(posedge clk_upd);
      tap_we <= 1'b1;
      tap_addr <= 4'(address);
      tap_data <= {small_tap(), small_tap()};
    end
    @(posedge clk_upd);
    tap_we <= 1'b0;
  endtask

  task automatic swap_taps();
    @(posedge clk_upd);
    tap_swap <= ~tap_swap;
    @(posedge clk_upd);
    for (int cycle = 0; cycle < WAIT_LIMIT && tap_swap_done !== tap_swap; cycle++)
      @(posedge clk_upd);
    if (tap_swap_done !== tap_swap)
      fail("swap", "tap_swap_done never followed tap_swap");
    $display("mutant_probe_lane: swap done at %0.3f ns", $realtime);
  endtask

  task automatic wait_closed(string name);
    for (int cycle = 0; cycle < 4 * WAIT_LIMIT && cap_closed !== 1'b1; cycle++)
      @(posedge clk_upd);
    if (cap_closed !== 1'b1)
      fail("closed", {"cap_closed never rose in ", name});
    $display("mutant_probe_lane: %s closed at %0.3f ns", name, $realtime);
  endtask

  task automatic wait_capture_start();
    capture_request = 1;
    wait (dut.u_rotator.capture_start === 1'b1);
  endtask

  // a burst of eight reads, then eight reads with an idle cycle between them
  task automatic read_words();
    for (int word = 0; word < 8; word++) begin
      @(posedge clk_upd);
      cap_re <= 1'b1;
      cap_addr <= 9'(word);
    end
    for (int word = 0; word < 8; word++) begin
      @(posedge clk_upd);
      cap_re <= 1'b1;
      cap_addr <= 9'($urandom);
      @(posedge clk_upd);
      cap_re <= 1'b0;
    end
    repeat (3) @(posedge clk_upd);
  endtask

  task automatic reset_pulse(string moment);
    rst_n = 0;
    dividers_run = 0;
    capture_request = 0;
    bc_data = '0;
    bc_valid = 1'b0;
    bc_frame = 1'b0;
    bc_cap = 1'b0;
    bc_first = 1'b0;
    tap_we = 1'b0;
    tap_swap = 1'b0;
    cap_re = 1'b0;
    cap_clear = 1'b0;
    #0.1;
    check_flags(moment);
    repeat (20) @(posedge clk_dsp);
    #1.0;
    dividers_run = 1;
    @(posedge clk_sym);
    #1.7;
    rst_n = 1;
    wait (dut.lane_rst_n === 1'b1);
    $display("mutant_probe_lane: lane left reset at %0.3f ns", $realtime);
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $fatal(1, "mutant_probe_lane FAIL: watchdog at %0.3f ns", $realtime);
  end

  initial begin
    // power-up reset, asserted after time 0 so that the falling edge exists
    #13.3;
    judged = 1;
    reset_pulse("0.1 ns after power-up reset");
    repeat (40) @(posedge clk_upd);

    // new taps into every shadow entry, then a swap
    write_taps();
    swap_taps();

    // first window and some reads
    wait_capture_start();
    wait_closed("window 1");
    read_words();

    // cap_clear is held from the release of the window until the next one starts
    @(posedge clk_upd);
    cap_clear <= 1'b1;
    repeat (CLEAR_CYCLES + 1) @(posedge clk_upd);
    if (cap_closed !== 1'b0)
      fail("clear", $sformatf("cap_closed is %b after cap_clear was high for %0d clk_upd cycles",
                    cap_closed, CLEAR_CYCLES));
    wait_capture_start();
    @(posedge clk_upd);
    cap_clear <= 1'b0;
    wait_closed("window 2");
    read_words();

    // reset while the capture flag is in the input register
    capture_request = 1;
    wait (dut.u_input.capture_q === 1'b1);
    #0.5;
    $display("mutant_probe_lane: reset at %0.3f ns with u_input.capture_q=%b",
             $realtime, dut.u_input.capture_q);
    reset_pulse("0.1 ns after a reset at a capture flag");

    // reset while the capture flag is in the rotator's transfer register
    repeat (40) @(posedge clk_upd);
    capture_request = 1;
    wait (dut.u_rotator.level_capture === 1'b1);
    #0.5;
    $display("mutant_probe_lane: reset at %0.3f ns with u_rotator.level_capture=%b",
             $realtime, dut.u_rotator.level_capture);
    reset_pulse("0.1 ns after a reset at a rotator capture flag");
    repeat (100) @(posedge clk_upd);

    $display("mutant_probe_lane: %0d shadow changes, %0d result changes, %0d reads compared, %0d read_pending samples, %0d clk_dsp samples in reset",
             shadow_changes, result_changes, reads_compared, pending_samples, reset_samples);
    $display("mutant_probe_lane: %0d history changes, %0d active bank changes", history_changes, active_changes);
    $display("mutant_probe_lane: %0d gap words with data, %0d accumulator steps judged", gap_words, acc_steps);
    if (shadow_changes == 0)
      fail("no_shadow", "the shadow bank never changed");
    if (history_changes == 0)
      fail("no_history", "no history word ever changed");
    if (active_changes == 0)
      fail("no_active", "the active bank never changed");
    if (result_changes == 0)
      fail("no_result", "the result register never changed");
    if (reads_compared == 0)
      fail("no_reads", "no capture word was read");
    if (gap_words == 0)
      fail("no_gaps", "no gap word carried data");
    if (acc_steps == 0)
      fail("no_acc", "no accumulator step was judged");
    if (errors == 0) begin
      $display("mutant_probe_lane PASS");
      $finish;
    end else begin
      $fatal(1, "mutant_probe_lane FAIL: %0d errors", errors);
    end
  end

endmodule
