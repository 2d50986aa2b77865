module update_engine
  import prc_pkg::TAPS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  rpt_data,
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic         arm_pending,
  output logic         arm_accept,
  input  logic         fetch_pending,
  output logic         fetch_start,
  input  logic [5:0]   tap_sel,
  input  logic         update_en,
  input  logic [3:0]   step_mu,
  input  logic [3:0]   step_smooth,
  input  logic [12:0]  level_limit,
  input  logic [3:0]   loop_lock,
  output logic [14:0]  status,
  output logic [15:0]  drop_count,
  output logic [15:0]  update_count,
  output logic [15:0]  tap_i,
  output logic [15:0]  tap_q,
  output logic         tap_we,
  output logic [3:0]   tap_addr,
  output logic [127:0] tap_data,
  output logic         tap_swap,
  input  logic [3:0]   tap_swap_done,
  output logic         cap_re,
  output logic [8:0]   cap_addr,
  input  logic [127:0] cap_rdata,
  output logic         cap_clear,
  input  logic [3:0]   cap_closed,
  output logic [3:0]   in_cap_re,
  output logic [35:0]  in_cap_addr,
  input  logic [127:0] in_cap_rdata,
  input  logic [3:0]   in_cap_closed,
  output logic         win_arm,
  input  logic         win_started,
  input  logic [3:0]   win_lock_lost,
  input  logic         mute_hold
);

  localparam logic [1:0] LAST_TAP = 2'(TAPS - 1);
  localparam logic [15:0] UNITY = 16'sd16384;
  localparam logic [9:0] LEVEL_LAST = 10'd514;

  typedef enum logic [3:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_INTAKE,
    ST_FETCH,
    ST_DEROTATE,
    ST_CORRELATE,
    ST_LEVEL,
    ST_UPDATE,
    ST_LOAD_WAIT,
    ST_LOAD,
    ST_ARM_SWAP,
    ST_SWAP_WAIT
  } state_t;

  typedef enum logic [1:0] {
    WIN_NONE,
    WIN_ARMED,
    WIN_OPEN,
    WIN_CLOSED
  } window_t;

  state_t  state;
  window_t window;

  logic [3:0]  step;
  logic [9:0]  count;
  logic [1:0]  row;
  logic [1:0]  stream;
  logic [1:0]  tap;
  logic        init_done;
  logic        release_window;
  logic        take_report;
  logic [5:0]  fetch_index;
  logic        last_entry;
  logic        swap_pending;
  logic [3:0]  lock_lost;

  logic        rpt_closed;
  logic [1:0]  rpt_row;
  logic [8:0]  rpt_index;
  logic        rpt_last;
  logic [9:0]  err_i;
  logic [9:0]  err_q;

  logic        tap_mem_en;
  logic        tap_mem_we;
  logic [7:0]  tap_mem_addr;
  logic [63:0] tap_mem_wdata;
  logic [63:0] tap_mem_rdata;
  logic        est_mem_en;
  logic        est_mem_we;
  logic [7:0]  est_mem_addr;
  logic [63:0] est_mem_rdata;

  logic [7:0]  phi;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic signed [14:0] cosine_q;
  logic signed [14:0] sine_q;
  logic signed [14:0] ed_i;
  logic signed [14:0] ed_q;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic        sample_valid;
  logic        correlating;
  logic signed [14:0] operand_p;
  logic signed [14:0] operand_q;
  logic signed [14:0] operand_u;
  logic signed [14:0] operand_v;
  logic [3:0]  pair_step;
  logic [1:0]  product_index;
  logic        pair_active;
  logic signed [14:0] factor;
  logic signed [14:0] multiplicand;
  logic signed [14:0] factor_q;
  logic signed [14:0] multiplicand_q;
  logic signed [29:0] product;
  logic signed [29:0] partial;
  logic signed [30:0] product_sum;
  logic signed [30:0] product_diff;
  logic signed [30:0] grad_i;
  logic signed [30:0] grad_q;
  logic signed [32:0] acc_new_i;
  logic signed [32:0] acc_new_q;

  logic [1:0]  load_slot;
  logic [1:0]  level_valid;
  logic [3:0]  over;
  logic        upd_enable;
  logic [3:0]  upd_mu;
  logic [3:0]  upd_smooth;
  logic [12:0] upd_level;
  logic        row_update;
  logic signed [31:0] mem_acc_i;
  logic signed [31:0] mem_acc_q;
  logic signed [31:0] mem_est_i;
  logic signed [31:0] mem_est_q;
  logic signed [15:0] mem_h_i;
  logic signed [15:0] mem_h_q;
  logic signed [32:0] diff_i;
  logic signed [32:0] diff_q;
  logic signed [31:0] est_new_i;
  logic signed [31:0] est_new_q;
  logic signed [31:0] dec_i;
  logic signed [31:0] dec_q;
  logic signed [16:0] hd_i;
  logic signed [16:0] hd_q;

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (!value[32] && value[31]) begin
      return 32'sh7FFF_FFFF;
    end else if (value[32] && (!value[31] || value[30:0] == '0)) begin
      return -32'sh7FFF_FFFF;
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (!value[33] && value[32:15] != '0) begin
      return 16'sd32767;
    end else if (value[33] && (value[32:15] != '1 || value[14:0] == '0)) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  // |value| > limit, with the negative side compared as ~value >= limit
  function automatic logic exceeds(input logic [13:0] value, input logic [12:0] limit);
    logic [13:0] folded;
    folded = value ^ {14{value[13]}};
    return {folded, value[13]} > {1'b0, limit, 1'b0};
  endfunction

  assign swap_pending = (tap_swap_done != {4{tap_swap}});
  assign last_entry = (stream == 2'd3) && (tap == LAST_TAP);
  assign take_report = (state == ST_IDLE) && rpt_ready && rpt_valid;
  assign fetch_start = (state == ST_IDLE) && !take_report && fetch_pending;
  assign arm_accept = (window == WIN_NONE) && arm_pending;
  assign release_window = (state == ST_SWAP_WAIT) && !swap_pending;

  // The mute record is read live from clk_sym. It is final once the window's last
  // output has left, well before ST_UPDATE, and no window can start before release.
  assign row_update = upd_enable && !mute_hold && !lock_lost[row];

  // window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= WIN_NONE;
      win_arm <= 1'b0;
      cap_clear <= 1'b0;
      lock_lost <= '0;
    end else begin
      case (window)
        WIN_NONE: begin
          if (arm_pending) begin
            window <= WIN_ARMED;
            win_arm <= 1'b1;
            cap_clear <= 1'b1;
          end
        end
        WIN_ARMED: begin
          if (win_started) begin
            window <= WIN_OPEN;
            win_arm <= 1'b0;
            cap_clear <= 1'b0;
          end
        end
        WIN_OPEN: begin
          if (&in_cap_closed && &cap_closed) begin
            window <= WIN_CLOSED;
            lock_lost <= win_lock_lost;
          end
        end
        default: begin
          if (release_window) begin
            window <= WIN_NONE;
          end
        end
      endcase
    end
  end

  // engine sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_CLEAR;
      step <= '0;
      count <= '0;
      row <= '0;
      stream <= '0;
      tap <= '0;
      init_done <= 1'b0;
      rpt_ready <= 1'b0;
      drop_count <= '0;
      update_count <= '0;
      tap_swap <= 1'b0;
    end else begin
      case (state)
        ST_CLEAR: begin
          count <= count + 10'd1;
          if (count == 10'd255) begin
            state <= ST_LOAD_WAIT;
            count <= '0;
          end
        end

        // A pending tap fetch goes before the next report: every return to this state
        // raises rpt_ready only while no fetch is pending, and a fetch pending here is
        // served before rpt_ready rises.
        ST_IDLE: begin
          if (take_report) begin
            state <= ST_INTAKE;
            rpt_ready <= 1'b0;
          end else if (fetch_pending) begin
            state <= ST_FETCH;
            rpt_ready <= 1'b0;
          end else begin
            rpt_ready <= 1'b1;
          end
        end

        ST_INTAKE: begin
          if (rpt_closed) begin
            state <= ST_DEROTATE;
          end else begin
            state <= ST_IDLE;
            rpt_ready <= !fetch_pending;
            drop_count <= drop_count + 16'd1;
          end
        end

        ST_FETCH: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            state <= ST_IDLE;
            rpt_ready <= !fetch_pending;
            step <= '0;
          end
        end

        ST_DEROTATE: begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            state <= ST_CORRELATE;
            step <= '0;
          end
        end

        ST_CORRELATE: begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            step <= '0;
            tap <= (tap == LAST_TAP) ? 2'd0 : tap + 2'd1;
            stream <= (tap == LAST_TAP) ? stream + 2'd1 : stream;
            if (last_entry) begin
              if (rpt_last) begin
                state <= ST_LEVEL;
              end else begin
                state <= ST_IDLE;
                rpt_ready <= !fetch_pending;
              end
            end
          end
        end

        ST_LEVEL: begin
          count <= count + 10'd1;
          if (count == LEVEL_LAST) begin
            state <= ST_UPDATE;
            count <= '0;
            row <= '0;
          end
        end

        ST_UPDATE: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            step <= '0;
            tap <= (tap == LAST_TAP) ? 2'd0 : tap + 2'd1;
            stream <= (tap == LAST_TAP) ? stream + 2'd1 : stream;
            row <= last_entry ? row + 2'd1 : row;
            if (last_entry && row == 2'd3) begin
              state <= ST_LOAD_WAIT;
            end
          end
        end

        ST_LOAD_WAIT: begin
          if (!swap_pending) begin
            state <= ST_LOAD;
          end
        end

        ST_LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            step <= '0;
            tap <= (tap == LAST_TAP) ? 2'd0 : tap + 2'd1;
            stream <= (tap == LAST_TAP) ? stream + 2'd1 : stream;
            if (last_entry) begin
              state <= ST_ARM_SWAP;
            end
          end
        end

        ST_ARM_SWAP: begin
          tap_swap <= !tap_swap;
          if (init_done) begin
            state <= ST_SWAP_WAIT;
          end else begin
            state <= ST_IDLE;
            init_done <= 1'b1;
            rpt_ready <= !fetch_pending;
          end
        end

        ST_SWAP_WAIT: begin
          if (!swap_pending) begin
            state <= ST_IDLE;
            rpt_ready <= !fetch_pending;
            update_count <= update_count + 16'd1;
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  // report fields
  // Taken on every cycle with rpt_ready high, so that rpt_valid, which arrives
  // late from the north edge, drives only the intake decision.
  always_ff @(posedge clk) begin
    if (rpt_ready) begin
      rpt_closed <= (window == WIN_CLOSED);
      rpt_row <= rpt_data[31:30];
      rpt_index <= rpt_data[29:21];
      rpt_last <= rpt_data[20];
      err_i <= rpt_data[19:10];
      err_q <= rpt_data[9:0];
    end
  end

  // memory and capture ports
  // Every port is driven from a register. A read issued on step 0 comes back
  // through the wrapper's read register and is taken on step 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_mem_en <= 1'b0;
      tap_mem_we <= 1'b0;
      tap_mem_addr <= '0;
      tap_mem_wdata <= '0;
      est_mem_en <= 1'b0;
      est_mem_we <= 1'b0;
      est_mem_addr <= '0;
      in_cap_re <= '0;
      in_cap_addr <= '0;
      cap_re <= 1'b0;
      cap_addr <= '0;
      tap_we <= 1'b0;
      tap_addr <= '0;
    end else begin
      tap_mem_en <= 1'b0;
      tap_mem_we <= 1'b0;
      est_mem_en <= 1'b0;
      est_mem_we <= 1'b0;
      in_cap_re <= '0;
      cap_re <= 1'b0;
      tap_we <= 1'b0;

      case (state)
        ST_CLEAR: begin
          tap_mem_en <= 1'b1;
          tap_mem_we <= 1'b1;
          tap_mem_addr <= count[7:0];
          tap_mem_wdata <= '0;
          if (count[7:6] == 2'b00 && count[5:4] == count[3:2] && count[1:0] == 2'b00) begin
            tap_mem_wdata <= {32'b0, UNITY, 16'h0000};
          end
          est_mem_en <= 1'b1;
          est_mem_we <= 1'b1;
          est_mem_addr <= count[7:0];
        end

        ST_FETCH: begin
          if (step == 4'd0) begin
            tap_mem_en <= 1'b1;
            tap_mem_addr <= {2'b00, fetch_index};
          end
        end

        ST_DEROTATE: begin
          if (step == 4'd0) begin
            in_cap_re[rpt_row] <= 1'b1;
            in_cap_addr <= {4{rpt_index}};
          end
        end

        ST_CORRELATE: begin
          if (step == 4'd0) begin
            tap_mem_en <= 1'b1;
            tap_mem_addr <= {2'b01, rpt_row, stream, tap};
            in_cap_re[stream] <= 1'b1;
            in_cap_addr <= {4{rpt_index - 9'(tap)}};
          end
          if (step == 4'd10) begin
            tap_mem_en <= 1'b1;
            tap_mem_we <= 1'b1;
            tap_mem_addr <= {2'b01, rpt_row, stream, tap};
            tap_mem_wdata <= {sat32(acc_new_i), sat32(acc_new_q)};
          end
        end

        ST_LEVEL: begin
          if (count < 10'd512) begin
            cap_re <= 1'b1;
            cap_addr <= count[8:0];
          end
        end

        ST_UPDATE: begin
          case (step)
            4'd0: begin
              tap_mem_en <= 1'b1;
              tap_mem_addr <= {2'b01, row, stream, tap};
              est_mem_en <= 1'b1;
              est_mem_addr <= {2'b00, row, stream, tap};
            end
            4'd1: begin
              tap_mem_en <= 1'b1;
              tap_mem_addr <= {2'b00, row, stream, tap};
            end
            4'd2: begin
              tap_mem_en <= 1'b1;
              tap_mem_we <= 1'b1;
              tap_mem_addr <= {2'b01, row, stream, tap};
              tap_mem_wdata <= '0;
            end
            4'd5: begin
              est_mem_en <= row_update;
              est_mem_we <= row_update;
              est_mem_addr <= {2'b00, row, stream, tap};
            end
            4'd6: begin
              tap_mem_en <= row_update;
              tap_mem_we <= row_update;
              tap_mem_addr <= {2'b00, row, stream, tap};
              tap_mem_wdata <= {32'b0, sat16(34'(hd_i) - 34'(dec_i)), sat16(34'(hd_q) - 34'(dec_q))};
            end
            default: ;
          endcase
        end

        ST_LOAD: begin
          if (step <= 4'd3) begin
            tap_mem_en <= 1'b1;
            tap_mem_addr <= {2'b00, step[1:0], stream, tap};
          end
          if (step == 4'd7) begin
            tap_we <= 1'b1;
            tap_addr <= {stream, tap};
          end
        end

        default: ;
      endcase
    end
  end

  // tap fetch and shadow data
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_index <= tap_sel;
    end
  end

  assign load_slot = 2'(step - 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i <= '0;
      tap_q <= '0;
      tap_data <= '0;
    end else begin
      if (state == ST_FETCH && step == 4'd3) begin
        tap_i <= tap_mem_rdata[31:16];
        tap_q <= tap_mem_rdata[15:0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (state == ST_LOAD && step >= 4'd3 && step <= 4'd6 && load_slot == 2'(lane)) begin
          tap_data[32 * lane +: 32] <= tap_mem_rdata[31:0];
        end
      end
    end
  end

  // derotation and correlation
  // One multiplier serves both steps, four products each: P*U, Q*V, Q*U, P*V,
  // where P and Q are the error (or the derotated error) and U and V the cosine
  // and sine (or the sample). Derotation runs one cycle behind correlation.
  assign sample_valid = (rpt_index >= 9'(tap));
  assign correlating = (state == ST_CORRELATE);
  assign pair_step = correlating ? step : step - 4'd1;
  assign product_index = 2'(pair_step - 4'd4);
  assign operand_p = correlating ? ed_i : 15'(signed'(err_i));
  assign operand_q = correlating ? ed_q : 15'(signed'(err_q));
  assign operand_u = correlating ? 15'(x_i) : cosine_q;
  assign operand_v = correlating ? 15'(x_q) : sine_q;
  assign factor = (product_index == 2'd0 || product_index == 2'd3) ? operand_p : operand_q;
  assign multiplicand = (product_index == 2'd0 || product_index == 2'd2) ? operand_u : operand_v;
  assign product_sum = 31'(partial) + 31'(product);
  assign product_diff = 31'(partial) - 31'(product);
  assign acc_new_i = 33'(signed'(tap_mem_rdata[63:32])) + 33'(grad_i >>> 6);
  assign acc_new_q = 33'(signed'(tap_mem_rdata[31:0])) + 33'(grad_q >>> 6);
  assign pair_active = correlating || state == ST_DEROTATE;

  always_ff @(posedge clk) begin
    if (state == ST_DEROTATE && step == 4'd3) begin
      phi <= in_cap_rdata[32 * rpt_row + 24 +: 8];
    end

    if (state == ST_DEROTATE && step == 4'd4) begin
      cosine_q <= 15'(cosine);
      sine_q <= 15'(sine);
    end

    if (correlating && step == 4'd3) begin
      x_i <= sample_valid ? in_cap_rdata[32 * stream + 12 +: 12] : '0;
      x_q <= sample_valid ? in_cap_rdata[32 * stream +: 12] : '0;
    end

    factor_q <= factor;
    multiplicand_q <= multiplicand;
    product <= factor_q * multiplicand_q;

    if (pair_active && (pair_step == 4'd6 || pair_step == 4'd8)) begin
      partial <= product;
    end

    if (pair_active && pair_step == 4'd7) begin
      grad_i <= product_sum;
    end

    if (correlating && step == 4'd9) begin
      grad_q <= product_diff;
    end

    if (state == ST_DEROTATE && step == 4'd10) begin
      ed_i <= 15'((grad_i + 31'sd512) >>> 10);
      ed_q <= 15'((product_diff + 31'sd512) >>> 10);
    end
  end

  sincos_rom u_sincos (
    .phase  ({phi, 2'b00}),
    .cosine (cosine),
    .sine   (sine)
  );

  // output level check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= '0;
      over <= '0;
      upd_enable <= 1'b0;
      upd_mu <= '0;
      upd_smooth <= '0;
      upd_level <= '0;
    end else begin
      level_valid <= {level_valid[0], cap_re};
      if (correlating) begin
        over <= '0;
        upd_enable <= update_en;
        upd_mu <= step_mu;
        upd_smooth <= step_smooth;
        upd_level <= level_limit;
      end
      if (level_valid[1]) begin
        for (int k = 0; k < 4; k++) begin
          if (exceeds(cap_rdata[32 * k + 18 +: 14], upd_level) || exceeds(cap_rdata[32 * k + 4 +: 14], upd_level)) begin
            over[k] <= 1'b1;
          end
        end
      end
    end
  end

  // tap and estimate update
  // The accumulator, estimate and tap are used straight from the read registers,
  // which hold each word until the next read of the same memory.
  assign mem_acc_i = tap_mem_rdata[63:32];
  assign mem_acc_q = tap_mem_rdata[31:0];
  assign mem_est_i = est_mem_rdata[63:32];
  assign mem_est_q = est_mem_rdata[31:0];
  assign mem_h_i = tap_mem_rdata[31:16];
  assign mem_h_q = tap_mem_rdata[15:0];

  always_ff @(posedge clk) begin
    if (state == ST_UPDATE && step == 4'd3) begin
      diff_i <= 33'(mem_acc_i) - 33'(mem_est_i);
      diff_q <= 33'(mem_acc_q) - 33'(mem_est_q);
    end

    if (state == ST_UPDATE && step == 4'd5) begin
      dec_i <= est_new_i >>> upd_mu;
      dec_q <= est_new_q >>> upd_mu;
      hd_i <= over[row] ? 17'(mem_h_i) - 17'(mem_h_i >>> 3) : 17'(mem_h_i);
      hd_q <= over[row] ? 17'(mem_h_q) - 17'(mem_h_q >>> 3) : 17'(mem_h_q);
    end
  end

  // cleared by reset, so that the initial clear writes zero estimates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_new_i <= '0;
      est_new_q <= '0;
    end else if (state == ST_UPDATE && step == 4'd4) begin
      est_new_i <= 32'(33'(mem_est_i) + (diff_i >>> upd_smooth));
      est_new_q <= 32'(33'(mem_est_q) + (diff_q >>> upd_smooth));
    end
  end

  sram_1p256x64 u_tap_mem (
    .clk   (clk),
    .en    (tap_mem_en),
    .we    (tap_mem_we),
    .addr  (tap_mem_addr),
    .wdata (tap_mem_wdata),
    .rdata (tap_mem_rdata)
  );

  sram_1p256x64 u_est_mem (
    .clk   (clk),
    .en    (est_mem_en),
    .we    (est_mem_we),
    .addr  (est_mem_addr),
    .wdata ({est_new_i, est_new_q}),
    .rdata (est_mem_rdata)
  );

  assign status = {
    swap_pending,
    fetch_pending || (state == ST_FETCH),
    init_done,
    (state != ST_IDLE),
    (window == WIN_CLOSED),
    (window == WIN_OPEN),
    arm_pending || (window == WIN_ARMED),
    lock_lost,
    loop_lock
  };

endmodule
