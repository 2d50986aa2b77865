module input_regs (
  input  logic        clk_sym,
  input  logic        rst_n,
  input  logic [47:0] in_i,
  input  logic [47:0] in_q,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [47:0] ph_word,
  input  logic        win_arm,
  output logic [47:0] sample_i,
  output logic [47:0] sample_q,
  output logic        sample_valid,
  output logic        sample_frame,
  output logic        sample_cap,
  output logic [47:0] phase_word,
  output logic        win_started,
  output logic        window_start
);

  logic lanes_ready;
  logic accepted;

  // the lanes leave reset two clk_sym edges after the top, so samples wait one edge longer
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= 1'b1;
    end
  end

  assign accepted = in_valid & lanes_ready;
  assign window_start = accepted & in_frame & win_arm & ~win_started;

  // samples, gaps enter as zero
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_valid <= 1'b0;
      sample_frame <= 1'b0;
    end else begin
      sample_i <= accepted ? in_i : '0;
      sample_q <= accepted ? in_q : '0;
      sample_valid <= accepted;
      sample_frame <= accepted & in_frame;
    end
  end

  // capture window start
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      sample_cap <= 1'b0;
      win_started <= 1'b0;
    end else begin
      sample_cap <= window_start;
      win_started <= window_start | (win_started & win_arm);
    end
  end

  // phase words
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      phase_word <= '0;
    end else begin
      phase_word <= ph_word;
    end
  end

endmodule
