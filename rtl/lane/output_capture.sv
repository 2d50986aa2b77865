module output_capture
  import prc_pkg::*;
(
  input  logic                         clk_sym,
  input  logic                         clk_upd,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [OUT_BITS-1:0]          out_i,
  input  logic [OUT_BITS-1:0]          out_q,
  input  logic                         cap_re,
  input  logic [CAPTURE_ADDR_BITS-1:0] cap_addr,
  output logic [31:0]                  cap_rdata,
  input  logic                         cap_clear,
  output logic                         cap_closed
);

  localparam logic [CAPTURE_ADDR_BITS-1:0] LAST_WORD = CAPTURE_ADDR_BITS'(CAPTURE_WORDS - 1);

  logic                         write_enable;
  logic [CAPTURE_ADDR_BITS-1:0] write_address;
  logic                         last_write;
  logic                         closed;

  assign last_write = write_enable & (write_address == LAST_WORD);

  // Word 0 is written on the edge after the start flag, from the lane output
  // register that was loaded together with the flag.
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
    end else if (start) begin
      write_enable <= 1'b1;
      write_address <= '0;
    end else if (write_enable) begin
      write_enable <= !last_write;
      write_address <= write_address + 1'b1;
    end
  end

  // cap_clear stays high until the window has started, so a clk_sym edge
  // always sees it
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else if (cap_clear) begin
      closed <= 1'b0;
    end else if (last_write) begin
      closed <= 1'b1;
    end
  end

  assign cap_closed = closed;

  sram_2p512x32 u_sram (
    .wr_clk (clk_sym),
    .wr_en  (write_enable),
    .wr_addr(write_address),
    .wr_data({out_i, out_q, 4'b0000}),
    .rd_clk (clk_upd),
    .rd_en  (cap_re),
    .rd_addr(cap_addr),
    .rd_data(cap_rdata)
  );

endmodule
