`timescale 1ns/1ps

module divider_phase_tb;

  localparam real DSP_HALF = 2.941;
  localparam real RING_HALF = 20.0;
  localparam int  STATED_LATENCY = 7;
  localparam int  PORT_LIMIT = 8;

  // clk_dsp edges counted from the first edge at which rst_n is sampled high
  localparam int  DIVIDER_START = 2;
  localparam int  DOMAIN_RELEASE = 6;
  localparam int  FIRST_SYNC_END = DOMAIN_RELEASE + 4;
  localparam int  FIRST_SAMPLE = DOMAIN_RELEASE + 8;
  localparam int  FIRST_OUTPUT = FIRST_SAMPLE + 4 * STATED_LATENCY;

  localparam int  RESETS = 3;
  localparam int  READY_TIMEOUT = 8000;

  logic        clk_dsp = 0;
  logic        clk_ring = 0;
  logic        rst_n = 1;
  logic        rst_ring_n = 1;
  logic [47:0] in_i = 48'h123_456_789_abc;
  logic [47:0] in_q = 48'hfed_cba_987_654;
  logic        in_valid = 1;
  logic        in_frame = 0;
  logic [47:0] ph_word = '0;
  wire  [55:0] out_i;
  wire  [55:0] out_q;
  wire         out_valid;
  wire         out_frame;
  wire         rpt_ready;
  wire  [7:0]  ring_out;
  wire  [29:0] scan_out;
  wire         div_sync_w;
  wire         div_sync_e;
  wire         div_sync_n;

  prc_top dut (
    .clk_dsp    (clk_dsp),
    .clk_ring   (clk_ring),
    .scan_clk   (1'b0),
    .rst_n      (rst_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (30'd0),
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
    .rpt_data   (32'd0),
    .rpt_valid  (1'b0),
    .rpt_ready  (rpt_ready),
    .ring_in    (8'd0),
    .ring_out   (ring_out),
    .div_sync_w (div_sync_w),
    .div_sync_e (div_sync_e),
    .div_sync_n (div_sync_n)
  );

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(RING_HALF) clk_ring = ~clk_ring;

  string reset_name [RESETS] = '{"power-on reset", "rst_n in traffic", "rst_n, ring held"};

  // errors
  int errors = 0;

  function automatic void miss(int reset_index, string message);
    errors++;
    if (errors <= 40)
      $error("divider_phase: %s: %s", reset_name[reset_index], message);
  endfunction

  // reset windows
  // A window runs from the assertion of rst_n to the next one. release_edge is the
  // first clk_dsp edge at which rst_n is sampled high, called F below.
  int dsp_edge = 0;
  int window = -1;
  int release_edge = 0;
  bit reset_held = 0;

  int cycles_checked [RESETS];
  int levels_wrong [RESETS];
  int first_sym_rise [RESETS];
  int first_upd_rise [RESETS];
  int domain_rise [RESETS];
  int first_sync_end [RESETS];
  int first_valid [RESETS];

  always @(posedge clk_dsp) dsp_edge++;

  function automatic string edge_name(int offset);
    if (offset < 0)
      return $sformatf("F-%0d", -offset);
    return $sformatf("F+%0d", offset);
  endfunction

  // cycle checks
  // Every level is read at the falling edge of clk_dsp, so it holds for the cycle that
  // began on the last rising edge. The lane ports are read one by one, not gathered.
  task automatic expect_level(string name, logic value, logic expected);
    if (value !== expected) begin
      levels_wrong[window]++;
      miss(window, $sformatf("%s is %b in the cycle after clk_dsp edge %s, expected %b",
                             name, value, edge_name(dsp_edge - release_edge), expected));
    end
  endtask

  task automatic expect_lanes(string name, logic lane0, logic lane1, logic lane2, logic lane3,
                              logic expected);
    expect_level({"lane 0 ", name}, lane0, expected);
    expect_level({"lane 1 ", name}, lane1, expected);
    expect_level({"lane 2 ", name}, lane2, expected);
    expect_level({"lane 3 ", name}, lane3, expected);
  endtask

  logic sym_last = 0;
  logic upd_last = 0;
  logic domain_last = 0;

  always @(negedge clk_dsp) begin
    int offset;
    bit running;
    logic sym_expected;
    logic upd_expected;
    logic domain_expected;
    logic sync_expected;

    if (window >= 0) begin
      offset = dsp_edge - release_edge;
      running = !reset_held && offset >= 0;
      sym_expected = running && offset >= DIVIDER_START && ((offset - DIVIDER_START) % 4) < 2;
      upd_expected = running && offset >= DIVIDER_START && ((offset - DIVIDER_START) % 2) == 0;
      domain_expected = running && offset >= DOMAIN_RELEASE;
      sync_expected = domain_expected && ((offset - DIVIDER_START) % 4) == 3;

      cycles_checked[window]++;

      expect_lanes("clk_sym", dut.u_lane0.clk_sym, dut.u_lane1.clk_sym, dut.u_lane2.clk_sym,
                   dut.u_lane3.clk_sym, sym_expected);
      expect_lanes("clk_upd", dut.u_lane0.clk_upd, dut.u_lane1.clk_upd, dut.u_lane2.clk_upd,
                   dut.u_lane3.clk_upd, upd_expected);
      expect_lanes("domain reset", dut.u_lane0.rst_n, dut.u_lane1.rst_n, dut.u_lane2.rst_n,
                   dut.u_lane3.rst_n, domain_expected);
      expect_level("div_sync_w", div_sync_w, sync_expected);
      expect_level("div_sync_e", div_sync_e, sync_expected);
      expect_level("div_sync_n", div_sync_n, sync_expected);

      if (!domain_expected) begin
        expect_level("out_valid", out_valid, 1'b0);
        expect_level("out_frame", out_frame, 1'b0);
        expect_level("rpt_ready", rpt_ready, 1'b0);
      end

      // first events of the window
      if (running) begin
        if (first_sym_rise[window] < 0 && dut.u_lane0.clk_sym === 1'b1 && sym_last === 1'b0)
          first_sym_rise[window] = offset;
        if (first_upd_rise[window] < 0 && dut.u_lane0.clk_upd === 1'b1 && upd_last === 1'b0)
          first_upd_rise[window] = offset;
        if (domain_rise[window] < 0 && dut.u_lane0.rst_n === 1'b1 && domain_last === 1'b0)
          domain_rise[window] = offset;
        if (first_sync_end[window] < 0 && div_sync_w === 1'b1)
          first_sync_end[window] = offset + 1;
        if (first_valid[window] < 0 && out_valid === 1'b1)
          first_valid[window] = offset;
      end
    end

    sym_last = dut.u_lane0.clk_sym;
    upd_last = dut.u_lane0.clk_upd;
    domain_last = dut.u_lane0.rst_n;
  end

  // common edges
  // div_sync_w is high in the clk_dsp cycle that ends on a common edge. Outputs are read
  // 1 ns after each common edge, once the edge has updated them.
  bit common_next = 0;
  int sym_edge = 0;
  int common_dsp_edge = 0;
  event outputs_read;
  logic signed [13:0] stream_i [4];
  logic signed [13:0] stream_q [4];

  always @(negedge clk_dsp) common_next = (div_sync_w === 1'b1);

  always @(posedge clk_dsp) begin
    if (common_next) begin
      #1;
      sym_edge++;
      common_dsp_edge = dsp_edge;
      for (int k = 0; k < 4; k++) begin
        stream_i[k] = out_i[14*k +: 14];
        stream_q[k] = out_q[14*k +: 14];
      end
      -> outputs_read;
    end
  end

  // west ports
  // a sample driven 2 ns after a common edge is taken on the next one, which the task
  // returns as a clk_sym edge and as a clk_dsp edge
  task automatic drive_sample(input logic [47:0] sample_i, input logic [47:0] sample_q,
                              input logic frame, output int taken_sym, output int taken_dsp);
    @(outputs_read);
    #1;
    in_i <= sample_i;
    in_q <= sample_q;
    in_valid <= 1'b1;
    in_frame <= frame;
    taken_sym = sym_edge + 1;
    taken_dsp = common_dsp_edge + 4;
  endtask

  function automatic logic [47:0] one_stream(int s, logic [11:0] value);
    logic [47:0] word = '0;
    word[12*s +: 12] = value;
    return word;
  endfunction

  task automatic random_traffic(int samples);
    int taken_sym;
    int taken_dsp;
    for (int n = 0; n < samples; n++)
      drive_sample({$urandom, $urandom}, {$urandom, $urandom}, (n % 32) == 0, taken_sym, taken_dsp);
  endtask

  // resets
  task automatic open_window(int index);
    window = index;
    reset_held = 1;
    first_sym_rise[index] = -1;
    first_upd_rise[index] = -1;
    domain_rise[index] = -1;
    first_sync_end[index] = -1;
    first_valid[index] = -1;
  endtask

  task automatic release_reset(real offset);
    @(posedge clk_dsp);
    #(offset);
    rst_n = 1'b1;
    release_edge = dsp_edge + 1;
    reset_held = 0;
  endtask

  // latency after each reset
  int first_taken [RESETS];
  int port_latency [RESETS][4];

  task automatic measure_latency(int index);
    int taken_sym;
    int taken_dsp;
    int impulse_edge;
    int first_seen [4];
    bit ready;

    // first access after reset
    // div_sync_w first marks the common edge after the one on which the domains leave
    // reset, so this sample is taken on the second, the first that takes samples
    drive_sample({4{12'sd300}}, {4{-12'sd200}}, 1'b0, taken_sym, taken_dsp);
    first_taken[index] = taken_dsp - release_edge;

    ready = 0;
    fork
      begin
        wait (rpt_ready === 1'b1);
        ready = 1;
      end
      repeat (READY_TIMEOUT) @(posedge clk_dsp);
    join_any
    disable fork;
    if (!ready) begin
      miss(index, $sformatf("rpt_ready not high within %0d clk_dsp cycles", READY_TIMEOUT));
      for (int s = 0; s < 4; s++)
        port_latency[index][s] = -1;
      return;
    end

    // a frame of zeros carries the swap to identity taps
    drive_sample('0, '0, 1'b1, taken_sym, taken_dsp);
    repeat (15) drive_sample('0, '0, 1'b0, taken_sym, taken_dsp);
    for (int k = 0; k < 4; k++) begin
      if (stream_i[k] !== 0 || stream_q[k] !== 0)
        miss(index, $sformatf("stream %0d not zero before the impulses (%0d, %0d)",
                              k, stream_i[k], stream_q[k]));
    end

    // one impulse per stream, the others zero
    for (int s = 0; s < 4; s++) begin
      drive_sample(one_stream(s, 12'(100 + 10 * s)), one_stream(s, -12'sd50), 1'b0,
                   impulse_edge, taken_dsp);
      foreach (first_seen[k])
        first_seen[k] = -1;
      for (int n = 0; n < 12; n++) begin
        drive_sample('0, '0, 1'b0, taken_sym, taken_dsp);
        for (int k = 0; k < 4; k++) begin
          if (first_seen[k] < 0 && (stream_i[k] !== 0 || stream_q[k] !== 0))
            first_seen[k] = sym_edge;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (k != s && first_seen[k] >= 0)
          miss(index, $sformatf("impulse on stream %0d reached stream %0d", s, k));
      end
      if (first_seen[s] < 0) begin
        port_latency[index][s] = -1;
        miss(index, $sformatf("impulse on stream %0d never reached the outputs", s));
      end else begin
        port_latency[index][s] = first_seen[s] - impulse_edge;
      end
    end
  endtask

  // summaries
  task automatic report_phase(int index);
    if (first_sym_rise[index] != DIVIDER_START || first_upd_rise[index] != DIVIDER_START)
      miss(index, $sformatf("dividers start at %s and %s, expected F+%0d",
                            edge_name(first_sym_rise[index]), edge_name(first_upd_rise[index]),
                            DIVIDER_START));
    if (domain_rise[index] != DOMAIN_RELEASE)
      miss(index, $sformatf("domains leave reset at %s, expected F+%0d",
                            edge_name(domain_rise[index]), DOMAIN_RELEASE));
    if (first_sync_end[index] != FIRST_SYNC_END)
      miss(index, $sformatf("first div_sync pulse ends at %s, expected F+%0d",
                            edge_name(first_sync_end[index]), FIRST_SYNC_END));
    $display("divider_phase: %s: divider phase, clk_sym and clk_upd first rise at %s and %s, domains leave reset at %s, first div_sync pulse ends at %s, %0d clk_dsp cycles checked, %0d levels wrong",
             reset_name[index], edge_name(first_sym_rise[index]), edge_name(first_upd_rise[index]),
             edge_name(domain_rise[index]), edge_name(first_sync_end[index]), cycles_checked[index],
             levels_wrong[index]);
  endtask

  task automatic report_latency(int index);
    if (first_taken[index] != FIRST_SAMPLE)
      miss(index, $sformatf("first access taken at %s, expected F+%0d",
                            edge_name(first_taken[index]), FIRST_SAMPLE));
    if (first_valid[index] != FIRST_OUTPUT)
      miss(index, $sformatf("out_valid first high at %s, expected F+%0d",
                            edge_name(first_valid[index]), FIRST_OUTPUT));
    for (int s = 0; s < 4; s++) begin
      if (port_latency[index][s] != port_latency[index][0])
        miss(index, $sformatf("stream %0d takes %0d cycles, stream 0 takes %0d",
                              s, port_latency[index][s], port_latency[index][0]));
      if (port_latency[index][s] > PORT_LIMIT)
        miss(index, $sformatf("stream %0d takes %0d cycles, over the limit of %0d",
                              s, port_latency[index][s], PORT_LIMIT));
      if (port_latency[index][s] != STATED_LATENCY)
        miss(index, $sformatf("stream %0d takes %0d cycles, the interface states %0d",
                              s, port_latency[index][s], STATED_LATENCY));
    end
    $display("divider_phase: %s: latency, port to port %0d %0d %0d %0d clk_sym cycles, first access taken at %s, out_valid first high at %s",
             reset_name[index], port_latency[index][0], port_latency[index][1],
             port_latency[index][2], port_latency[index][3], edge_name(first_taken[index]),
             edge_name(first_valid[index]));
  endtask

  // a divider that never starts would stop the bench on a common edge
  initial begin
    #100us;
    $fatal(1, "divider_phase FAIL, no end after 100 us");
  end

  initial begin
    // power-on, both resets together, asserted after time 0 so that the edge exists
    #13.3;
    open_window(0);
    rst_n = 0;
    rst_ring_n = 0;
    repeat (20) @(posedge clk_dsp);
    release_reset(1.7);
    #9.1;
    rst_ring_n = 1;
    measure_latency(0);

    // rst_n alone in mid-traffic, asserted in slot 1
    random_traffic(40);
    if (out_valid !== 1'b1)
      miss(0, "outputs not valid before the mid-traffic reset");
    @(posedge clk_dsp);
    #2.3;
    report_phase(0);
    report_latency(0);
    open_window(1);
    rst_n = 0;
    repeat (11) @(posedge clk_dsp);
    release_reset(0.9);
    measure_latency(1);

    // rst_n while rst_ring_n is held, asserted in slot 3 after the falling clk_dsp edge
    random_traffic(40);
    rst_ring_n = 0;
    random_traffic(8);
    if (out_valid !== 1'b1)
      miss(1, "outputs not valid before the reset with the ring held");
    repeat (3) @(posedge clk_dsp);
    #4.4;
    report_phase(1);
    report_latency(1);
    open_window(2);
    rst_n = 0;
    repeat (7) @(posedge clk_dsp);
    release_reset(4.4);
    measure_latency(2);
    random_traffic(8);
    report_phase(2);
    report_latency(2);
    rst_ring_n = 1;

    if (errors == 0) begin
      $display("divider_phase PASS");
      $finish;
    end else begin
      $fatal(1, "divider_phase FAIL, %0d errors", errors);
    end
  end

endmodule
