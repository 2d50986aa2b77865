module broadcast (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic [23:0] serial_data,
  input  logic        serial_valid,
  input  logic        serial_frame,
  input  logic        serial_cap,
  input  logic        serial_first,
  output logic [23:0] bc_data,
  output logic        bc_valid,
  output logic        bc_frame,
  output logic        bc_cap,
  output logic        bc_first
);

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      bc_data <= '0;
      bc_valid <= 1'b0;
      bc_frame <= 1'b0;
      bc_cap <= 1'b0;
      bc_first <= 1'b0;
    end else begin
      bc_data <= serial_data;
      bc_valid <= serial_valid;
      bc_frame <= serial_frame;
      bc_cap <= serial_cap;
      bc_first <= serial_first;
    end
  end

endmodule
