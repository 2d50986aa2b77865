module gather (
  input  logic        clk_sym,
  input  logic        rst_n,
  input  logic [55:0] lane_i,
  input  logic [55:0] lane_q,
  input  logic        lane_valid,
  input  logic        lane_frame,
  output logic [55:0] out_i,
  output logic [55:0] out_q,
  output logic        out_valid,
  output logic        out_frame
);

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_i <= lane_i;
      out_q <= lane_q;
      out_valid <= lane_valid;
      out_frame <= lane_frame;
    end
  end

endmodule
