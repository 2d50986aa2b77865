`timescale 1ns/1ps

module latency_tb;

  localparam real DSP_HALF = 2.941;
  localparam real RING_HALF = 20.0;
  localparam int  STATED_LATENCY = 7;

  logic        clk_dsp = 0;
  logic        clk_ring = 0;
  logic        rst_n = 1;
  logic        rst_ring_n = 1;
  logic [47:0] in_i = '0;
  logic [47:0] in_q = '0;
  logic        in_valid = 0;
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

  // limits
  int port_limit = 8;
  int phase_limit = 7;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("latency: %s", message);
  endfunction

  // common edges
  // div_sync_w is high in the clk_dsp cycle that ends on a common edge. outputs are read
  // 1 ns after each common edge, once the edge has updated them.
  bit common_next = 0;
  int sym_edge = 0;
  event outputs_read;
  logic signed [13:0] stream_i [4];
  logic signed [13:0] stream_q [4];

  always @(negedge clk_dsp) common_next = (div_sync_w === 1'b1);

  always @(posedge clk_dsp) begin
    if (common_next) begin
      sym_edge++;
      #1;
      for (int k = 0; k < 4; k++) begin
        stream_i[k] = out_i[14*k +: 14];
        stream_q[k] = out_q[14*k +: 14];
      end
      -> outputs_read;
    end
  end

  // west ports
  // a sample driven 2 ns after common edge n is taken on edge n+1, which the task returns
  task automatic drive_sample(input logic [47:0] sample_i, input logic [47:0] sample_q,
                              input logic frame, output int taken_edge);
    @(outputs_read);
    #1;
    in_i <= sample_i;
    in_q <= sample_q;
    in_valid <= 1'b1;
    in_frame <= frame;
    taken_edge = sym_edge + 1;
  endtask

  function automatic logic [47:0] one_stream(int s, logic [11:0] value);
    logic [47:0] word = '0;
    word[12*s +: 12] = value;
    return word;
  endfunction

  // figures
  int port_latency [4];
  int phase_latency [4];

  initial begin
    int taken;
    int impulse_edge;
    int first_seen [4];
    logic signed [13:0] seen_i [4];
    logic signed [13:0] seen_q [4];
    logic signed [13:0] steady_i [4];
    logic signed [13:0] steady_q [4];
    int step_edge;

    void'($value$plusargs("port_limit=%d", port_limit));
    void'($value$plusargs("phase_limit=%d", phase_limit));

    #13.3;
    rst_n = 0;
    rst_ring_n = 0;
    repeat (20) @(posedge clk_dsp);
    #1.7;
    rst_n = 1;
    rst_ring_n = 1;

    // identity taps are loaded and a swap armed before rpt_ready rises
    fork
      wait (rpt_ready === 1'b1);
      begin
        repeat (20000) @(posedge clk_dsp);
        $fatal(1, "latency: rpt_ready never rose");
      end
    join_any
    disable fork;
    $display("latency: rpt_ready high at clk_sym edge %0d", sym_edge);

    // a frame of zeros carries the swap
    drive_sample('0, '0, 1'b1, taken);
    repeat (15) drive_sample('0, '0, 1'b0, taken);

    for (int k = 0; k < 4; k++) begin
      if (stream_i[k] !== 0 || stream_q[k] !== 0)
        fail($sformatf("stream %0d not zero before the impulses (%0d, %0d)", k, stream_i[k], stream_q[k]));
    end

    // one impulse per stream, the others zero
    for (int s = 0; s < 4; s++) begin
      drive_sample(one_stream(s, 12'(100 + 10 * s)), one_stream(s, -12'sd50), 1'b0, impulse_edge);
      foreach (first_seen[k])
        first_seen[k] = -1;
      for (int n = 0; n < 16; n++) begin
        drive_sample('0, '0, 1'b0, taken);
        for (int k = 0; k < 4; k++) begin
          if (first_seen[k] < 0 && (stream_i[k] !== 0 || stream_q[k] !== 0)) begin
            first_seen[k] = sym_edge;
            seen_i[k] = stream_i[k];
            seen_q[k] = stream_q[k];
          end
        end
      end

      for (int k = 0; k < 4; k++) begin
        if (k != s && first_seen[k] >= 0)
          fail($sformatf("impulse on stream %0d reached stream %0d", s, k));
      end
      if (first_seen[s] < 0) begin
        port_latency[s] = -1;
        fail($sformatf("impulse on stream %0d never reached the outputs", s));
      end else begin
        port_latency[s] = first_seen[s] - impulse_edge;
        $display("latency: stream %0d port to port %0d clk_sym cycles (in edge %0d, out edge %0d, output %0d %0d)",
                 s, port_latency[s], impulse_edge, first_seen[s], seen_i[s], seen_q[s]);
      end
    end

    // phase step under a steady input on every stream
    repeat (16) drive_sample({4{12'sd400}}, {4{12'sd0}}, 1'b0, taken);
    steady_i = stream_i;
    steady_q = stream_q;
    foreach (first_seen[k])
      first_seen[k] = -1;

    @(outputs_read);
    #1;
    ph_word <= {4{12'h400}};
    step_edge = sym_edge + 1;

    for (int n = 0; n < 16; n++) begin
      @(outputs_read);
      for (int k = 0; k < 4; k++) begin
        if (first_seen[k] < 0 && (stream_i[k] !== steady_i[k] || stream_q[k] !== steady_q[k])) begin
          first_seen[k] = sym_edge;
          seen_i[k] = stream_i[k];
          seen_q[k] = stream_q[k];
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (first_seen[k] < 0) begin
        phase_latency[k] = -1;
        fail($sformatf("phase step of antenna %0d never reached the outputs", k));
      end else begin
        phase_latency[k] = first_seen[k] - step_edge;
        $display("latency: antenna %0d phase to output %0d clk_sym cycles (output %0d %0d -> %0d %0d)",
                 k, phase_latency[k], steady_i[k], steady_q[k], seen_i[k], seen_q[k]);
      end
    end

    // verdict
    for (int s = 0; s < 4; s++) begin
      if (port_latency[s] != port_latency[0])
        fail($sformatf("stream %0d takes %0d cycles, stream 0 takes %0d", s, port_latency[s], port_latency[0]));
      if (port_latency[s] > port_limit)
        fail($sformatf("stream %0d takes %0d cycles, over the limit of %0d", s, port_latency[s], port_limit));
      if (port_latency[s] >= 0 && port_latency[s] != STATED_LATENCY)
        fail($sformatf("stream %0d takes %0d cycles, the interface states %0d", s, port_latency[s], STATED_LATENCY));
      if (phase_latency[s] > phase_limit)
        fail($sformatf("antenna %0d takes %0d cycles, over the limit of %0d", s, phase_latency[s], phase_limit));
      if (phase_latency[s] >= 0 && phase_latency[s] != STATED_LATENCY)
        fail($sformatf("antenna %0d takes %0d cycles, the interface states %0d", s, phase_latency[s], STATED_LATENCY));
    end

    $display("latency: port to port %0d %0d %0d %0d, phase to output %0d %0d %0d %0d (limits %0d and %0d)",
             port_latency[0], port_latency[1], port_latency[2], port_latency[3],
             phase_latency[0], phase_latency[1], phase_latency[2], phase_latency[3],
             port_limit, phase_limit);
    if (errors == 0) begin
      $display("latency PASS");
      $finish;
    end else begin
      $fatal(1, "latency FAIL, %0d errors", errors);
    end
  end

endmodule
