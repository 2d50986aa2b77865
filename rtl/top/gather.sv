module gather (
  input  logic        clk_sym,
  input  logic        rst_n,
  input  logic [55:0] lane_i,
  input  logic [55:0] lane_q,
  input  logic        lane_valid,
  input  logic        lane_frame,
  input  logic [3:0]  mute,
  input  logic        offset,
  input  logic        window_start,
  input  logic        window_write,
  output logic [55:0] out_i,
  output logic [55:0] out_q,
  output logic        out_valid,
  output logic        out_frame,
  output logic [3:0]  mute_applied,
  output logic        mute_record
);

  logic [3:0]  mute_setting;
  logic [55:0] muted_i;
  logic [55:0] muted_q;
  logic [3:0]  write_delay;
  logic        window_output;
  logic [55:0] offset_flip;

  // transmit mute
  // A sample with its frame flag high is a boundary and already uses the new setting.
  // mute is a clk_upd register, taken here as a timed synchronous path.
  assign mute_setting = lane_frame ? mute : mute_applied;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      mute_applied <= 4'h0;
    end else begin
      mute_applied <= mute_setting;
    end
  end

  // zero the muted streams
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      muted_i[14 * stream +: 14] = mute_setting[stream] ? 14'h0000 : lane_i[14 * stream +: 14];
      muted_q[14 * stream +: 14] = mute_setting[stream] ? 14'h0000 : lane_q[14 * stream +: 14];
    end
  end

  // offset binary: bit 13 of every word inverted after the mute select, so that a muted
  // stream leaves as 0x2000. offset is a clk_upd register, taken here as a timed
  // synchronous path.
  assign offset_flip = {4{offset, 13'b0}};

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_i <= muted_i ^ offset_flip;
      out_q <= muted_q ^ offset_flip;
      out_valid <= lane_valid;
      out_frame <= lane_frame;
    end
  end

  // mute record
  // The input capture's write enable is high for index a from the second edge
  // after the west pins take it, and the east pins take it on the seventh, so
  // four stages line the enable up with the output register.
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      write_delay <= '0;
    end else begin
      write_delay <= {write_delay[2:0], window_write};
    end
  end

  assign window_output = write_delay[3];

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      mute_record <= 1'b0;
    end else if (window_start) begin
      mute_record <= 1'b0;
    end else if (window_output && mute_setting != 4'h0) begin
      mute_record <= 1'b1;
    end
  end

endmodule
