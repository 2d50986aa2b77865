module phase_loop (
  input  logic        clk_sym,
  input  logic        rst_n,
  input  logic [11:0] phase_word,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [7:0]  thr,
  output logic        lock,
  output logic [11:0] rot_phase,
  output logic        rot_lock
);

  logic        [19:0] theta;
  logic        [19:0] freq;
  logic        [4:0]  count;
  logic signed [11:0] error;
  logic signed [19:0] error_scaled;
  logic signed [19:0] integral_term;
  logic signed [19:0] proportional_term;
  logic        [11:0] error_magnitude;
  logic        [4:0]  count_next;

  // phase error
  assign error = phase_word - theta[19:8];
  assign error_scaled = {error, 8'd0};
  assign error_magnitude = error[11] ? -error : error;

  // keep the shifts on their own signed nets. inside an unsigned sum the
  // arithmetic shift would turn into a logical one.
  assign integral_term = error_scaled >>> ki;
  assign proportional_term = error_scaled >>> kp;

  // lock count
  always_comb begin
    if (error_magnitude < {4'd0, thr}) begin
      count_next = (count == 5'd16) ? 5'd16 : count + 5'd1;
    end else begin
      count_next = 5'd0;
    end
  end

  // loop update
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      freq <= '0;
      count <= '0;
      lock <= 1'b0;
    end else begin
      theta <= theta + freq + proportional_term;
      freq <= freq + integral_term;
      count <= count_next;
      lock <= (count_next == 5'd16);
    end
  end

  // correction register
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      rot_phase <= '0;
      rot_lock <= 1'b0;
    end else begin
      rot_phase <= 12'd0 - theta[19:8];
      rot_lock <= lock;
    end
  end

endmodule
