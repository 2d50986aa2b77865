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
  output logic [1:0]                               stream,
  output logic                                     frame_start,
  output logic [TAP_COUNT-1:0][SAMPLE_BITS-1:0]    samples_i,
  output logic [TAP_COUNT-1:0][SAMPLE_BITS-1:0]    samples_q,
  output word_tag_t                                tag
);

  localparam int LINE_DEPTH = STREAMS * (TAP_COUNT - 1) + 1;

  logic [2*SAMPLE_BITS-1:0] word_q;
  logic                     valid_q;
  logic                     frame_q;
  logic                     capture_q;
  logic                     first_q;
  logic [1:0]               stream_q;

  logic [LINE_DEPTH-1:0][2*SAMPLE_BITS-1:0] line;

  // lane input register
  always_ff @(posedge clk_dsp) begin
    word_q <= bc_data;
    if (bc_first) begin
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

  // delay line
  // A gap word enters as a zero sample, so the filter history stays indexed
  // by clk_sym cycles whatever the top sends in a gap.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line[0] <= valid_q ? word_q : '0;
      for (int stage = 1; stage < LINE_DEPTH; stage++) begin
        line[stage] <= line[stage-1];
      end
    end
  end

  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_tap
    assign samples_i[t] = line[STREAMS*t][2*SAMPLE_BITS-1:SAMPLE_BITS];
    assign samples_q[t] = line[STREAMS*t][SAMPLE_BITS-1:0];
  end

  always_ff @(posedge clk_dsp) begin
    tag.first <= first_q;
    tag.last <= (stream_q == 2'd3);
    tag.valid <= valid_q;
    tag.frame <= frame_q & valid_q;
    tag.capture <= capture_q;
  end

endmodule
