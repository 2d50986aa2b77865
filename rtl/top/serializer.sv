module serializer (
  input  logic        clk_dsp,
  input  logic        clk_sym,
  input  logic        rst_n,
  input  logic [47:0] sample_i,
  input  logic [47:0] sample_q,
  input  logic        sample_valid,
  input  logic        sample_frame,
  input  logic        sample_cap,
  output logic [23:0] serial_data,
  output logic        serial_valid,
  output logic        serial_frame,
  output logic        serial_cap,
  output logic        serial_first,
  output logic        div_sync_w,
  output logic        div_sync_e,
  output logic        div_sync_n
);

  logic       sym_toggle;
  logic       toggle_sample;
  logic       toggle_previous;
  logic [1:0] stream_phase;

  // symbol phase reference
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      sym_toggle <= 1'b0;
    end else begin
      sym_toggle <= ~sym_toggle;
    end
  end

  // stream phase
  // the sampled toggle differs from its previous value in slot 1, and the counter
  // then loads 2. reset to 0 is right because the domain reset ends on a common edge.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      toggle_sample <= 1'b0;
      toggle_previous <= 1'b0;
      stream_phase <= 2'd0;
    end else begin
      toggle_sample <= sym_toggle;
      toggle_previous <= toggle_sample;
      if (toggle_sample != toggle_previous) begin
        stream_phase <= 2'd2;
      end else begin
        stream_phase <= stream_phase + 2'd1;
      end
    end
  end

  // stream select
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      serial_data <= '0;
      serial_valid <= 1'b0;
      serial_frame <= 1'b0;
      serial_cap <= 1'b0;
      serial_first <= 1'b0;
    end else begin
      serial_data <= {sample_i[12*stream_phase +: 12], sample_q[12*stream_phase +: 12]};
      serial_valid <= sample_valid;
      serial_frame <= sample_frame;
      serial_cap <= sample_cap;
      serial_first <= (stream_phase == 2'd0);
    end
  end

  // divider phase to the neighbours
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      div_sync_w <= 1'b0;
      div_sync_e <= 1'b0;
      div_sync_n <= 1'b0;
    end else begin
      div_sync_w <= (stream_phase == 2'd2);
      div_sync_e <= (stream_phase == 2'd2);
      div_sync_n <= (stream_phase == 2'd2);
    end
  end

endmodule
