`timescale 1ns/1ps

module prc_tb;

  import prc_model_pkg::*;

  real period_ns = 5.882;
`ifdef PRC_GRADE_200
  // clk_sym's 20 ns divides the ring period, so the ring runs 0.25% slow to meet every
  // clk_sym phase
  localparam real RING_HALF_PERIOD = 20.05;
`else
  localparam real RING_HALF_PERIOD = 20.0;
`endif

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

  // results

  string test_name = "workload";
  int    errors = 0;
  int    outputs_judged = 0;
  int    ring_bytes_judged = 0;
  int    registers_judged = 0;
  int    saturated_outputs = 0;
  int    reset_words_judged = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f ns mismatch: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    #13.7;
    forever #(RING_HALF_PERIOD) clk_ring = ~clk_ring;
  end

  // reference models, more than one while an arm race is open

  prc_model models[$];

  // clk_dsp edge bookkeeping

  longint dsp_edge = 0;
  longint first_edge = -1;
  longint release_edge = -1;
  bit     datapath_reset = 1;
  realtime access_history_time[$];
  bit     access_history_state[$];

  always @(posedge clk_dsp) begin
    dsp_edge++;
    if (release_edge >= 0 && dsp_edge == release_edge) begin
      access_history_time.push_back($realtime);
      access_history_state.push_back(1);
    end
  end

  function automatic bit domains_running();
    return !datapath_reset && release_edge >= 0 && dsp_edge >= release_edge;
  endfunction

  // 1 when the register file was reachable all through [from, to], 0 when never, 2 when mixed
  function automatic int access_state(realtime from, realtime to);
    bit state;
    bit seen_on;
    bit seen_off;
    state = 0;
    seen_on = 0;
    seen_off = 0;
    foreach (access_history_time[i]) begin
      if (access_history_time[i] <= from)
        state = access_history_state[i];
    end
    if (state)
      seen_on = 1;
    else
      seen_off = 1;
    foreach (access_history_time[i]) begin
      if (access_history_time[i] > from && access_history_time[i] <= to) begin
        if (access_history_state[i])
          seen_on = 1;
        else
          seen_off = 1;
      end
    end
    if (seen_on && seen_off)
      return 2;
    return seen_on ? 1 : 0;
  endfunction

  // stimulus knobs

  int  amplitude[4] = '{2048, 2048, 2048, 2048};
  bit  full_scale = 0;
  bit  hold_samples = 0;
  int  fixed_i[4] = '{default: 0};
  int  fixed_q[4] = '{default: 0};
  bit  traffic = 1;
  int  gap_percent = 0;
  bit  gap_frames = 0;
  int  frame_pending = 0;
  int  last_frame_index = -1;
  int  phase_accumulator[4] = '{default: 0};
  int  phase_step[4] = '{default: 0};

  // sample index bookkeeping

  int  sym_index = 0;
  int  upd_index = 0;
  event sym_tick;
  event upd_tick;

  // throughput window

  bit      measure_active = 0;
  int      measure_ticks = 0;
  int      measure_valid = 0;
  longint  measure_first_edge = 0;
  longint  measure_last_edge = 0;

  function automatic int random_sample(int stream);
    int limit;
    if (full_scale) begin
      case ($urandom_range(3))
        0: return 2047;
        1: return -2048;
        2: return -2047;
        default: return $urandom_range(1) ? 2047 : -2048;
      endcase
    end
    limit = amplitude[stream];
    if (limit <= 0)
      return 0;
    if (limit >= 2048)
      return int'($urandom_range(4095)) - 2048;
    return int'($urandom_range(2 * limit)) - limit;
  endfunction

  // output check against every open candidate

  function automatic bit sample_matches(output_sample_t expected, output string detail);
    detail = "";
    if (!expected.valid) begin
      if (out_valid !== 1'b0 || out_frame !== 1'b0) begin
        detail = $sformatf("index %0d: out_valid %b out_frame %b, expected both low", expected.index, out_valid, out_frame);
        return 0;
      end
      return mute_idle_matches(expected, detail);
    end
    if (out_valid !== 1'b1 || out_frame !== expected.frame) begin
      detail = $sformatf("index %0d: out_valid %b out_frame %b, expected 1 %b", expected.index, out_valid, out_frame,
                         expected.frame);
      return 0;
    end
    for (int k = 0; k < 4; k++) begin
      logic [13:0] word_i;
      logic [13:0] word_q;
      word_i = east_word(expected.y_i[k], expected.offset_binary);
      word_q = east_word(expected.y_q[k], expected.offset_binary);
      if (out_i[14 * k +: 14] !== word_i || out_q[14 * k +: 14] !== word_q) begin
        detail = $sformatf("index %0d stream %0d: out %h %h, expected %h %h, that is (%0d, %0d) in %s", expected.index,
                           k, out_i[14 * k +: 14], out_q[14 * k +: 14], word_i, word_q, expected.y_i[k],
                           expected.y_q[k], format_name(expected.offset_binary));
        return 0;
      end
      if (expected.y_i[k] == 8191 || expected.y_i[k] == -8191 || expected.y_q[k] == 8191 || expected.y_q[k] == -8191)
        saturated_outputs++;
    end
    return 1;
  endfunction

  function automatic void check_outputs();
    int due;
    bit any_due;
    bit matched[$];
    int survivors;
    string detail;
    string first_detail;

    due = sym_index - 1 - LATENCY_SYM;
    mute_outputs(due);
    any_due = 0;
    survivors = 0;
    first_detail = "";
    foreach (models[c]) begin
      output_sample_t expected;
      bit good;
      good = 1;
      while (models[c].pending_outputs.size() > 0 && models[c].pending_outputs[0].index < due)
        void'(models[c].pending_outputs.pop_front());
      if (models[c].pending_outputs.size() > 0 && models[c].pending_outputs[0].index == due) begin
        expected = models[c].pending_outputs.pop_front();
        any_due = 1;
        good = sample_matches(expected, detail);
        if (!good && first_detail == "")
          first_detail = detail;
      end
      matched.push_back(good);
      if (good)
        survivors++;
    end
    if (!any_due) begin
      if (out_valid !== 1'b0 || out_frame !== 1'b0)
        fail($sformatf("out_valid %b out_frame %b before the first output is due", out_valid, out_frame));
      return;
    end
    outputs_judged++;
    if (survivors == 0) begin
      fail(first_detail);
      return;
    end
    for (int c = models.size() - 1; c >= 0; c--) begin
      if (!matched[c])
        models.delete(c);
    end
  endfunction

  // one sample into the west pins and the models

  typedef struct packed {
    logic [47:0] i;
    logic [47:0] q;
    logic        valid;
    logic        frame;
  } scripted_sample_t;

  scripted_sample_t sample_script[$];
  bit       split_at_frame = 0;
  prc_model late_candidate;

  function automatic void drive_sample();
    int sample_i[4];
    int sample_q[4];
    int phase[4];
    bit valid;
    bit frame;
    bit scripted;
    scripted_sample_t entry;

    scripted = sample_script.size() > 0 && sym_index > 0;
    if (sym_index == 0) begin
      // the lanes are still in reset at the first clk_sym edge, so the block drops this
      // sample and the models see a gap
      valid = 0;
      frame = 0;
    end else if (scripted) begin
      entry = sample_script.pop_front();
      valid = entry.valid;
      frame = entry.frame;
    end else begin
      valid = traffic && ($urandom_range(99) >= gap_percent);
      frame = 0;
      if (valid && frame_pending > 0) begin
        frame = 1;
        frame_pending--;
      end
      if (!valid && gap_frames)
        frame = $urandom_range(1);
    end
    if (valid && frame) begin
      last_frame_index = sym_index;
    end

    // one candidate takes the request before this frame and the other after it
    late_candidate = null;
    if (valid && frame && split_at_frame) begin
      late_candidate = models[0].copy();
      models[0].accept_arm();
      models.push_back(late_candidate);
      split_at_frame = 0;
    end
    for (int s = 0; s < 4; s++) begin
      if (scripted) begin
        sample_i[s] = int'($signed(entry.i[12 * s +: 12]));
        sample_q[s] = int'($signed(entry.q[12 * s +: 12]));
      end else if (hold_samples) begin
        sample_i[s] = fixed_i[s];
        sample_q[s] = fixed_q[s];
      end else begin
        sample_i[s] = random_sample(s);
        sample_q[s] = random_sample(s);
      end
      phase[s] = (phase_accumulator[s] >> 8) & 'hfff;
      in_i[12 * s +: 12] = 12'(sample_i[s]);
      in_q[12 * s +: 12] = 12'(sample_q[s]);
      ph_word[12 * s +: 12] = 12'(phase[s]);
      phase_accumulator[s] = (phase_accumulator[s] + phase_step[s]) & 'hfffff;
    end
    in_valid = (sym_index == 0) ? 1'b1 : valid;
    in_frame = (sym_index == 0) ? 1'b1 : frame;
    foreach (models[c]) begin
      output_sample_t result;
      result = models[c].step(sample_i, sample_q, valid, frame, phase);
      models[c].pending_outputs.push_back(result);
    end
    if (late_candidate != null)
      late_candidate.accept_arm();
    sym_index++;
  endfunction

  function automatic void drive_idle_inputs();
    in_i = {$urandom, $urandom};
    in_q = {$urandom, $urandom};
    in_valid = $urandom_range(1);
    in_frame = $urandom_range(1);
  endfunction

  // report port

  logic [31:0] report_queue[$];
  bit          ready_before_edge = 0;
  int          upd_since_last_report = 1000;
  int          ready_rise_upd = -1;
  int          last_taken_upd = -1;

  // reports offered only up to this clk_dsp edge, and all taken ones count as drops
  longint      drop_deadline = -1;
  int          early_reports = 0;
  longint      last_early_edge = -1;

  function automatic void report_cycle();
    bit taken;
    taken = rpt_valid && ready_before_edge;
    if (taken) begin
      logic [31:0] word;
      word = report_queue.pop_front();
      last_taken_upd = upd_index;
      if (drop_deadline >= 0) begin
        early_reports++;
        last_early_edge = dsp_edge;
        foreach (models[c])
          models[c].drops = (models[c].drops + 1) & 'hffff;
      end else begin
        foreach (models[c])
          void'(models[c].report(word));
      end
      upd_since_last_report = 0;
    end else begin
      upd_since_last_report++;
    end
    if (report_queue.size() > 0 && (drop_deadline < 0 || dsp_edge + 2 <= drop_deadline)) begin
      rpt_valid = 1;
      rpt_data = report_queue[0];
    end else begin
      rpt_valid = 0;
      rpt_data = $urandom;
    end
    upd_index++;
  endfunction

  function automatic void sample_ready();
    ready_before_edge = rpt_ready;
    if (rpt_ready === 1'b1 && models.size() > 0 && models[0].engine == ENGINE_RESET) begin
      foreach (models[c])
        models[c].initialize_engine();
      ready_rise_upd = upd_index;
    end
    if (rpt_ready === 1'b1 && models.size() > 0 && models[0].engine == ENGINE_SWAP && upd_since_last_report >= 2)
      fail("rpt_ready high while the update is still running");
  endfunction

  // checks and drives on the clk_dsp falling edge

  function automatic void bench_cycle();
    longint edge_count;
    bit running;
    bit slot3;

    edge_count = dsp_edge;
    running = domains_running();

    // reset levels and divider phase
    if (!running) begin
      if (first_edge >= 0) begin
        if (out_valid !== 1'b0 || out_frame !== 1'b0)
          fail($sformatf("out_valid %b out_frame %b during reset", out_valid, out_frame));
        if (rpt_ready !== 1'b0)
          fail("rpt_ready high during reset");
        if ({div_sync_w, div_sync_e, div_sync_n} !== 3'b000)
          fail($sformatf("div_sync_ %b%b%b during reset", div_sync_w, div_sync_e, div_sync_n));
        if (out_i !== '0 || out_q !== '0)
          fail($sformatf("out_i %h out_q %h during reset, expected zero in either format", out_i, out_q));
        reset_words_judged++;
      end
      drive_idle_inputs();
      return;
    end
    slot3 = ((edge_count + 1 - release_edge) % 4) == 0;
    if (div_sync_w !== slot3 || div_sync_e !== slot3 || div_sync_n !== slot3)
      fail($sformatf("div_sync_ %b%b%b at clk_dsp edge %0d after release, expected %b", div_sync_w, div_sync_e,
                     div_sync_n, edge_count - release_edge, slot3));

    // clk_sym tick
    if (((edge_count - release_edge) % 4) == 0) begin
      check_outputs();
      if (measure_active) begin
        if (measure_ticks == 0)
          measure_first_edge = edge_count;
        measure_ticks++;
        measure_last_edge = edge_count;
        if (out_valid === 1'b1)
          measure_valid++;
      end
      drive_sample();
      ->sym_tick;
    end

    // clk_upd tick and the edge before it
    if (((edge_count - release_edge) % 2) == 0) begin
      report_cycle();
      ->upd_tick;
    end else begin
      sample_ready();
    end
  endfunction

  always @(negedge clk_dsp) bench_cycle();

  // div_sync_ comes from clk_dsp registers, so it may change on rising edges only
  logic [2:0] sync_quarter;
  always @(posedge clk_dsp) begin
    #(0.25 * period_ns);
    sync_quarter = {div_sync_w, div_sync_e, div_sync_n};
    #(0.5 * period_ns);
    if (domains_running() && {div_sync_w, div_sync_e, div_sync_n} !== sync_quarter)
      fail("div_sync_ changed between two rising edges of clk_dsp");
  end

  // resets

  task automatic assert_datapath_reset(bit ring_reset = 0);
    rst_n = 0;
    datapath_reset = 1;
    release_edge = -1;
    access_history_time.push_back($realtime);
    access_history_state.push_back(0);
    while (models.size() > 1)
      models.delete(models.size() - 1);
    models[0].reset_datapath(ring_reset);
    models[0].pending_outputs.delete();
    frame_pending = 0;
    report_queue.delete();
    rpt_valid = 0;
    ready_rise_upd = -1;
    upd_since_last_report = 1000;
  endtask

  // the domains are expected to leave reset 6 clk_dsp edges after the first edge that sees rst_n high
  task automatic release_datapath_reset();
    rst_n = 1;
    first_edge = dsp_edge + 1;
    release_edge = first_edge + 6;
    datapath_reset = 0;
    sym_index = 0;
    upd_index = 0;
  endtask

  // waits

  task automatic wait_samples(int count);
    repeat (count) @(sym_tick);
  endtask

  task automatic wait_upd(int count);
    repeat (count) @(upd_tick);
  endtask

  task automatic wait_rpt_ready(int limit_upd = 20000);
    int waited;
    waited = 0;
    while (!(rpt_ready === 1'b1 && domains_running())) begin
      @(upd_tick);
      waited++;
      if (waited > limit_upd) begin
        fail("rpt_ready did not rise");
        finish_bench();
      end
    end
  endtask

  task automatic request_frame(output int index);
    frame_pending++;
    wait (frame_pending == 0);
    index = last_frame_index;
  endtask

  task automatic wait_reports_taken();
    int waited;
    waited = 0;
    while (report_queue.size() > 0) begin
      @(upd_tick);
      waited++;
      if (waited > 40000) begin
        fail("reports were not taken");
        finish_bench();
      end
    end
  endtask

  `include "prc_tb_ring.svh"
  `include "prc_tb_engine.svh"
  `include "prc_tb_tests.svh"
  `include "prc_tb_mute.svh"
  `include "prc_tb_offset.svh"
  `include "prc_tb_fetch.svh"

  // end of run

  task automatic finish_bench();
    $display("runs: outputs judged %0d, ring bytes judged %0d, register reads judged %0d", outputs_judged,
             ring_bytes_judged, registers_judged);
    if (errors == 0 && outputs_judged > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in %s", errors, test_name);
    $finish;
  endtask

  real watchdog_us = 3000.0;

  initial begin
    #(watchdog_us * 1000.0);
    $display("watchdog expired in %s", test_name);
    errors++;
    finish_bench();
  end

  initial begin
    int seed;
    prc_model first;

    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    first = new();
    models.push_back(first);
    for (int k = 0; k < 4; k++) begin
      phase_accumulator[k] = 0;
      phase_step[k] = 0;
    end

    // power-up reset
    #1.0;
    rst_n = 0;
    rst_ring_n = 0;
    access_history_time.push_back($realtime);
    access_history_state.push_back(0);
    first_edge = 0;
    #(8.0 * period_ns + 0.37);
    rst_ring_n = 1;
    ring_release_posedge = ring_posedge;
    #(3.0 * period_ns + 1.31);
    release_datapath_reset();

    run_test();
    finish_bench();
  end

endmodule
