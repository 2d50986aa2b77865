module clock_reset (
  input  logic clk_dsp,
  input  logic scan_clk,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_dsp_tree,
  output logic clk_sym,
  output logic clk_upd,
  output logic clk_ring_tree,
  output logic rst_domain_n
);

  logic       clk_root;
  logic       root_rst_n;
  logic [1:0] sym_div;
  logic       upd_div;

  // clock root and balancing delay
  clock_mux u_root_mux (
    .clk0    (clk_dsp),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_root)
  );

  clock_buffer u_balance (
    .clk_in  (clk_root),
    .clk_out (clk_dsp_tree)
  );

  // divider reset
  reset_sync u_root_sync (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (root_rst_n)
  );

  // dividers
  // both reset into the state one root cycle before a common edge, and the first
  // root edge after release raises clk_sym and clk_upd together.
  always_ff @(posedge clk_root or negedge root_rst_n) begin
    if (!root_rst_n) begin
      sym_div <= 2'b00;
      upd_div <= 1'b0;
    end else begin
      sym_div <= {sym_div[0], ~sym_div[1]};
      upd_div <= ~upd_div;
    end
  end

  // divided clock bypass
  clock_mux u_sym_mux (
    .clk0    (sym_div[0]),
    .clk1    (clk_dsp_tree),
    .select  (test_mode),
    .clk_out (clk_sym)
  );

  clock_mux u_upd_mux (
    .clk0    (upd_div),
    .clk1    (clk_dsp_tree),
    .select  (test_mode),
    .clk_out (clk_upd)
  );

  clock_mux u_ring_mux (
    .clk0    (clk_ring),
    .clk1    (clk_dsp_tree),
    .select  (test_mode),
    .clk_out (clk_ring_tree)
  );

  // domain reset
  // clk_sym is stopped while the dividers are held, so this synchronizer is cleared
  // by the falling edge of rst_n alone. a simulation must drive that edge.
  reset_sync u_domain_sync (
    .clk       (clk_sym),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_domain_n)
  );

endmodule
