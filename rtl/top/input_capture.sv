module input_capture (
  input  logic        clk_sym,
  input  logic        clk_upd,
  input  logic        rst_n,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_cap,
  input  logic        window_start,
  input  logic [11:0] rot_phase,
  input  logic        rot_lock,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        closed,
  output logic        lock_lost,
  output logic        writing
);

  logic [23:0] sample_stage1;
  logic [23:0] sample_stage2;
  logic        cap_stage1;
  logic        write_en;
  logic [8:0]  write_addr;
  logic        last_word;

  assign last_word = &write_addr;
  assign writing = write_en;

  // delay the sample by two symbols to meet the correction register value that
  // lane s applies to it
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage1 <= '0;
      sample_stage2 <= '0;
      cap_stage1 <= 1'b0;
    end else begin
      sample_stage1 <= {sample_i, sample_q};
      sample_stage2 <= sample_stage1;
      cap_stage1 <= sample_cap;
    end
  end

  // write sequence
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_addr <= '0;
    end else if (cap_stage1) begin
      write_en <= 1'b1;
      write_addr <= '0;
    end else if (write_en) begin
      write_en <= ~last_word;
      write_addr <= write_addr + 9'd1;
    end
  end

  // window status
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
      lock_lost <= 1'b0;
    end else if (window_start) begin
      closed <= 1'b0;
      lock_lost <= 1'b0;
    end else if (write_en) begin
      closed <= closed | last_word;
      lock_lost <= lock_lost | ~rot_lock;
    end
  end

  sram_2p512x32 u_sram (
    .wr_clk  (clk_sym),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data ({rot_phase[11:4], sample_stage2}),
    .rd_clk  (clk_upd),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
