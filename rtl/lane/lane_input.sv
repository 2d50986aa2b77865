module lane_input
  import prc_pkg::*;
#(
  parameter int TAP_COUNT = TAPS
) (
  input  logic                                     clk_dsp,
  input  logic                                     rst_n,
  input  logic [2*SAMPLE_BITS-1:0]                 bc_data,
  input  logic                                     bc_valid,
  input  logic                                     bc_frame,
  input  logic                                     bc_cap,
  input  logic                                     bc_first,
  input  logic                                     running,
  input  logic                                     scan_en,
  output logic [1:0]                               stream,
  output logic                                     frame_start,
  output logic [TAP_COUNT-1:0][3*SAMPLE_BITS:0]    words,
  output word_tag_t                                tag
);

  localparam int WORD_BITS = 3 * SAMPLE_BITS + 1;

  logic [2*SAMPLE_BITS-1:0] word_q;
  logic                     valid_q;
  logic                     frame_q;
  logic                     capture_q;
  logic                     first_q;
  logic [1:0]               stream_q;

  logic [SAMPLE_BITS-1:0]   sample_i;
  logic [SAMPLE_BITS-1:0]   sample_q;
  logic [SAMPLE_BITS:0]     sample_total;
  logic [WORD_BITS-1:0]     current;
  logic [1:0]               current_stream;

  logic [STREAMS-1:0][TAP_COUNT-2:0][WORD_BITS-1:0] history;

  // lane input register
  always_ff @(posedge clk_dsp) begin
    word_q <= bc_data;
  end

  // The count resets to 1, the stream that this register takes on a common edge. The
  // lane reset ends on a common edge, so the count is right from the first edge after
  // it, and no word is filed under another stream's history before the next marker.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      stream_q <= 2'd1;
    end else if (bc_first) begin
      stream_q <= 2'd0;
    end else begin
      stream_q <= stream_q + 2'd1;
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
      capture_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= bc_valid;
      frame_q <= bc_frame;
      capture_q <= bc_cap;
      first_q <= bc_first;
    end
  end

  assign stream = stream_q;
  assign frame_start = first_q & frame_q & valid_q;

  // current word
  // A gap word enters as a zero sample, so the filter history stays indexed
  // by clk_sym cycles whatever the top sends in a gap.
  assign sample_i = word_q[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign sample_q = word_q[SAMPLE_BITS-1:0];
  assign sample_total = {sample_i[SAMPLE_BITS-1], sample_i} + {sample_q[SAMPLE_BITS-1], sample_q};

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_stream <= 2'd0;
    end else begin
      current <= valid_q ? {sample_i, sample_q, sample_total} : '0;
      current_stream <= stream_q;
    end
  end

  // history, one gated group of words per stream
  // A stream's words load on the edge after the current word held that stream.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic                                  history_clk;
    logic [TAP_COUNT-2:0][WORD_BITS-1:0]   delayed;

    clock_gate u_gate (
      .clk        (clk_dsp),
      .enable     ((current_stream == 2'(s)) | ~running),
      .test_enable(scan_en),
      .gated_clk  (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        delayed <= '0;
      end else begin
        delayed[0] <= current;
        for (int age = 1; age < TAP_COUNT - 1; age++) begin
          delayed[age] <= delayed[age-1];
        end
      end
    end

    assign history[s] = delayed;
  end

  // tap words of the current stream
  assign words[0] = current;

  for (genvar t = 1; t < TAP_COUNT; t++) begin : g_tap
    assign words[t] = history[current_stream][t-1];
  end

  always_ff @(posedge clk_dsp) begin
    tag.first <= first_q;
    tag.last <= (stream_q == 2'd3);
    tag.valid <= valid_q;
    tag.frame <= frame_q & valid_q;
    tag.capture <= capture_q;
  end

endmodule
