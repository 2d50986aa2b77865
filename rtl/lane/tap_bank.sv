module tap_bank
  import prc_pkg::*;
#(
  parameter int TAP_COUNT = TAPS
) (
  input  logic                                 clk_dsp,
  input  logic                                 clk_upd,
  input  logic                                 rst_n,
  input  logic                                 running,
  input  logic                                 scan_en,
  input  logic                                 tap_we,
  input  logic [3:0]                           tap_addr,
  input  logic [2*TAP_BITS-1:0]                tap_data,
  input  logic                                 tap_swap,
  output logic                                 tap_swap_done,
  input  logic [1:0]                           stream,
  input  logic                                 frame_start,
  output logic [TAP_COUNT-1:0][3*TAP_BITS+1:0] taps
);

  localparam int ENTRY_BITS = 3 * TAP_BITS + 2;

  logic [STREAMS-1:0][TAP_COUNT-1:0][ENTRY_BITS-1:0] shadow;
  logic [STREAMS-1:0][TAP_COUNT-1:0][ENTRY_BITS-1:0] active;

  logic [TAP_BITS-1:0]   tap_i;
  logic [TAP_BITS-1:0]   tap_q;
  logic [TAP_BITS:0]     tap_difference;
  logic [TAP_BITS:0]     tap_total;
  logic [ENTRY_BITS-1:0] written;

  logic swap_request;
  logic swap_pending;
  logic swap_seen;
  logic swap_done;
  logic swap_reported;
  logic swap_now;
  logic active_clk;

  // entry as the multipliers take it, {c, d - c, c + d}
  assign tap_i = tap_data[2*TAP_BITS-1:TAP_BITS];
  assign tap_q = tap_data[TAP_BITS-1:0];
  assign tap_difference = {tap_q[TAP_BITS-1], tap_q} - {tap_i[TAP_BITS-1], tap_i};
  assign tap_total = {tap_i[TAP_BITS-1], tap_i} + {tap_q[TAP_BITS-1], tap_q};
  assign written = {tap_i, tap_difference, tap_total};

  // shadow bank, one gated entry per {s, t}
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar t = 0; t < TAP_COUNT; t++) begin : g_tap
      logic                  entry_write;
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry;

      assign entry_write = tap_we & (tap_addr == 4'(4 * s + t));

      // the gates stay open in reset so that every gated register sees a clock edge
      // with its reset asserted, even when the reset has been low from power-up
      clock_gate u_gate (
        .clk        (clk_upd),
        .enable     (entry_write | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= written;
        end
      end

      assign shadow[s][t] = entry;
    end
  end

  // swap request and report, both levels
  always_ff @(posedge clk_upd or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      swap_request <= tap_swap;
      swap_done <= swap_reported;
    end
  end

  assign tap_swap_done = swap_done;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= swap_request ^ swap_seen;
    end
  end

  assign swap_now = swap_pending & frame_start;

  // The swap falls on a common edge, so its report is delayed one clk_dsp edge before
  // clk_upd takes it, and zero-delay simulation sees it on the same edge as the hardware.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      swap_reported <= 1'b0;
    end else begin
      swap_reported <= swap_seen;
    end
  end

  // active bank
  // This gate opens on the clk_dsp term, which passes one more edge after the reset than
  // the shadow entries' term. That edge copies the shadow bank while it is still zero.
  clock_gate u_active_gate (
    .clk        (clk_dsp),
    .enable     (swap_now | ~running),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      swap_seen <= 1'b0;
    end else begin
      active <= shadow;
      swap_seen <= swap_request;
    end
  end

  // tap select
  // The stream-0 word of a swapping frame takes its taps straight from the
  // shadow bank, because the active bank only loads on the edge that
  // registers them.
  always_ff @(posedge clk_dsp) begin
    if (swap_now) begin
      taps <= shadow[0];
    end else begin
      taps <= active[stream];
    end
  end

endmodule
