`timescale 1ns/1ps

package prc_model_pkg;

  localparam int TAPS = 3;
  localparam int STREAMS = 4;
  localparam int WINDOW = 512;
  localparam int TABLE_SIZE = 1024;
  localparam int LATENCY_SYM = 7;

  localparam logic [15:0] ID_VALUE = 16'h5052;

  typedef enum int {
    REG_ID      = 'h00,
    REG_CTRL    = 'h01,
    REG_STATUS  = 'h02,
    REG_STEP    = 'h03,
    REG_LEVEL   = 'h04,
    REG_LOOP    = 'h05,
    REG_DROPS   = 'h06,
    REG_UPDATES = 'h07,
    REG_TAP_SEL = 'h08,
    REG_TAP_I   = 'h09,
    REG_TAP_Q   = 'h0A,
    REG_MUTE    = 'h0B
  } reg_address_t;

  // status bits
  localparam int ST_ARM_PENDING = 8;
  localparam int ST_WINDOW_OPEN = 9;
  localparam int ST_WINDOW_HELD = 10;
  localparam int ST_ENGINE_BUSY = 11;
  localparam int ST_INIT_DONE   = 12;
  localparam int ST_FETCH       = 13;
  localparam int ST_SWAP        = 14;
  localparam int ST_MUTE        = 15;

  // MUTE bits
  localparam int MUTE_RECORD = 8;

  // CTRL bits
  localparam int CTRL_OFFSET = 2;

  // arithmetic helpers

  function automatic longint saturate(longint value, int bits);
    longint limit;
    limit = (longint'(1) <<< (bits - 1)) - 1;
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint modulus;
    longint low;
    modulus = longint'(1) <<< bits;
    low = value & (modulus - 1);
    if (low >= (modulus >>> 1))
      low -= modulus;
    return low;
  endfunction

  function automatic int sign_extend(logic [31:0] field, int bits);
    return int'(wrap(longint'(field), bits));
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  // a 14-bit word at the east pins, with bit 13 inverted in offset binary
  function automatic logic [13:0] east_word(int value, bit offset_binary);
    return 14'(value) ^ {offset_binary, 13'b0};
  endfunction

  // sine table

  int cos_table[TABLE_SIZE];
  int sin_table[TABLE_SIZE];
  bit table_ready = 0;

  function automatic void build_table();
    real pi;
    real angle;
    if (table_ready)
      return;
    pi = 3.14159265358979323846;
    for (int p = 0; p < TABLE_SIZE; p++) begin
      angle = 2.0 * pi * p / TABLE_SIZE;
      cos_table[p] = round_away(16383.0 * $cos(angle));
      sin_table[p] = round_away(16383.0 * $sin(angle));
    end
    table_ready = 1;
  endfunction

  function automatic void rotate(int v_i, int v_q, int correction, output int y_i, output int y_q);
    int p;
    longint c;
    longint s;
    build_table();
    p = (correction >> 2) & 10'h3ff;
    c = cos_table[p];
    s = sin_table[p];
    y_i = int'(saturate((longint'(v_i) * c - longint'(v_q) * s + 8192) >>> 14, 14));
    y_q = int'(saturate((longint'(v_i) * s + longint'(v_q) * c + 8192) >>> 14, 14));
  endfunction

  // phase-tracking loop

  class prc_loop;
    int theta;
    int frequency;
    int count;
    bit lock;
    int correction;

    function void clear();
      theta = 0;
      frequency = 0;
      count = 0;
      lock = 0;
      correction = 0;
    endfunction

    function new();
      clear();
    endfunction

    function void step(int phase_word, int kp, int ki, int threshold);
      int error;
      longint u;
      int theta_next;
      error = int'(wrap(longint'(phase_word - (theta >> 8)), 12));
      u = longint'(error) * 256;
      theta_next = int'((longint'(theta) + frequency + (u >>> kp)) & 20'hfffff);
      frequency = int'(wrap(longint'(frequency) + (u >>> ki), 20));
      theta = theta_next;
      if ((error < 0 ? -error : error) < threshold)
        count = count < 16 ? count + 1 : 16;
      else
        count = 0;
      lock = (count == 16);
      correction = (-(theta >> 8)) & 12'hfff;
    endfunction
  endclass

  // one sample index at the east pins

  typedef struct {
    int  index;
    int  y_i[STREAMS];
    int  y_q[STREAMS];
    bit  valid;
    bit  frame;
    int  correction[STREAMS];
    bit  lock[STREAMS];
    bit  muted[STREAMS];
    bit  offset_binary;
  } output_sample_t;

  typedef enum int {WINDOW_NONE, WINDOW_WAIT, WINDOW_OPEN, WINDOW_CLOSED} window_state_t;
  typedef enum int {ENGINE_RESET, ENGINE_IDLE, ENGINE_SWAP} engine_state_t;

  class prc_model;

    // registers
    bit   arm;
    bit   update_enable;
    int   step_reg;
    int   level_reg;
    int   loop_reg;
    int   drops;
    int   updates;
    int   tap_select;
    int   tap_i;
    int   tap_q;
    logic [3:0] mute;
    bit   offset;

    // datapath
    int   index;
    int   history_i[STREAMS][TAPS];
    int   history_q[STREAMS][TAPS];
    int   active_i[STREAMS][STREAMS][TAPS];
    int   active_q[STREAMS][STREAMS][TAPS];
    int   shadow_i[STREAMS][STREAMS][TAPS];
    int   shadow_q[STREAMS][STREAMS][TAPS];
    bit   swap_armed;
    int   last_swap_index;
    prc_loop loops[STREAMS];
    int   lock_change_index[STREAMS];

    // window and captures
    window_state_t window;
    int   window_start;
    logic [31:0] input_capture[STREAMS][WINDOW];
    int   output_capture_i[STREAMS][WINDOW];
    int   output_capture_q[STREAMS][WINDOW];
    bit   lost_running[STREAMS];
    bit   lost_record[STREAMS];
    int   window_closed_index;
    bit   mute_record;

    // east output stage
    logic [3:0] applied;
    int   mute_changes[STREAMS][2];

    // engine
    engine_state_t engine;
    longint accumulator_i[STREAMS][STREAMS][TAPS];
    longint accumulator_q[STREAMS][STREAMS][TAPS];
    longint estimate_i[STREAMS][STREAMS][TAPS];
    longint estimate_q[STREAMS][STREAMS][TAPS];
    int   master_i[STREAMS][STREAMS][TAPS];
    int   master_q[STREAMS][STREAMS][TAPS];
    bit   over[STREAMS];

    // outputs on their way to the east pins
    output_sample_t pending_outputs[$];

    function new();
      build_table();
      foreach (loops[k])
        loops[k] = new();
      reset_datapath(1);
    endfunction

    // rst_n alone leaves OFFSET, which clears only while rst_ring_n is asserted as well
    function void reset_datapath(bit ring_reset = 0);
      if (ring_reset)
        offset = 0;
      arm = 0;
      update_enable = 1;
      step_reg = 'h0018;
      level_reg = 'h1f40;
      loop_reg = 'h4062;
      drops = 0;
      updates = 0;
      tap_select = 0;
      tap_i = 0;
      tap_q = 0;
      mute = 0;
      applied = 0;
      mute_record = 0;
      index = 0;
      foreach (history_i[s, t]) begin
        history_i[s][t] = 0;
        history_q[s][t] = 0;
      end
      foreach (active_i[k, s, t]) begin
        active_i[k][s][t] = 0;
        active_q[k][s][t] = 0;
        shadow_i[k][s][t] = 0;
        shadow_q[k][s][t] = 0;
        accumulator_i[k][s][t] = 0;
        accumulator_q[k][s][t] = 0;
        estimate_i[k][s][t] = 0;
        estimate_q[k][s][t] = 0;
        master_i[k][s][t] = 0;
        master_q[k][s][t] = 0;
      end
      swap_armed = 0;
      last_swap_index = -1;
      foreach (loops[k]) begin
        loops[k].clear();
        lock_change_index[k] = 0;
      end
      window = WINDOW_NONE;
      window_start = -1;
      window_closed_index = -1;
      foreach (lost_running[k]) begin
        lost_running[k] = 0;
        lost_record[k] = 0;
        over[k] = 0;
      end
      engine = ENGINE_RESET;
    endfunction

    function prc_model copy();
      prc_model twin = new();
      twin.arm = arm;
      twin.update_enable = update_enable;
      twin.step_reg = step_reg;
      twin.level_reg = level_reg;
      twin.loop_reg = loop_reg;
      twin.drops = drops;
      twin.updates = updates;
      twin.tap_select = tap_select;
      twin.tap_i = tap_i;
      twin.tap_q = tap_q;
      twin.mute = mute;
      twin.offset = offset;
      twin.applied = applied;
      twin.mute_record = mute_record;
      twin.mute_changes = mute_changes;
      twin.index = index;
      twin.history_i = history_i;
      twin.history_q = history_q;
      twin.active_i = active_i;
      twin.active_q = active_q;
      twin.shadow_i = shadow_i;
      twin.shadow_q = shadow_q;
      twin.swap_armed = swap_armed;
      twin.last_swap_index = last_swap_index;
      foreach (loops[k]) begin
        twin.loops[k].theta = loops[k].theta;
        twin.loops[k].frequency = loops[k].frequency;
        twin.loops[k].count = loops[k].count;
        twin.loops[k].lock = loops[k].lock;
        twin.loops[k].correction = loops[k].correction;
      end
      twin.lock_change_index = lock_change_index;
      twin.window = window;
      twin.window_start = window_start;
      twin.input_capture = input_capture;
      twin.output_capture_i = output_capture_i;
      twin.output_capture_q = output_capture_q;
      twin.lost_running = lost_running;
      twin.lost_record = lost_record;
      twin.window_closed_index = window_closed_index;
      twin.engine = engine;
      twin.accumulator_i = accumulator_i;
      twin.accumulator_q = accumulator_q;
      twin.estimate_i = estimate_i;
      twin.estimate_q = estimate_q;
      twin.master_i = master_i;
      twin.master_q = master_q;
      twin.over = over;
      twin.pending_outputs = pending_outputs;
      return twin;
    endfunction

    // engine start after reset

    function void initialize_engine();
      foreach (master_i[k, s, t]) begin
        master_i[k][s][t] = (k == s && t == 0) ? 16384 : 0;
        master_q[k][s][t] = 0;
        accumulator_i[k][s][t] = 0;
        accumulator_q[k][s][t] = 0;
        estimate_i[k][s][t] = 0;
        estimate_q[k][s][t] = 0;
      end
      load_shadow();
      engine = ENGINE_IDLE;
    endfunction

    function void load_shadow();
      shadow_i = master_i;
      shadow_q = master_q;
      swap_armed = 1;
    endfunction

    // one clk_sym sample index

    function output_sample_t step(int in_i[STREAMS], int in_q[STREAMS], bit in_valid, bit in_frame,
                                  int phase_word[STREAMS]);
      output_sample_t result;
      int x_i[STREAMS];
      int x_q[STREAMS];
      bit frame;
      int kp;
      int ki;
      int threshold;

      frame = in_valid && in_frame;
      foreach (x_i[s]) begin
        x_i[s] = in_valid ? in_i[s] : 0;
        x_q[s] = in_valid ? in_q[s] : 0;
      end

      // delay line
      for (int s = 0; s < STREAMS; s++) begin
        for (int t = TAPS - 1; t > 0; t--) begin
          history_i[s][t] = history_i[s][t-1];
          history_q[s][t] = history_q[s][t-1];
        end
        history_i[s][0] = x_i[s];
        history_q[s][0] = x_q[s];
      end

      // window start
      if (frame && window == WINDOW_WAIT) begin
        window = WINDOW_OPEN;
        window_start = index;
        mute_record = 0;
        foreach (lost_running[k])
          lost_running[k] = 0;
      end

      // swap at the frame strobe, where a request released by the update waits for the next frame
      if (frame && swap_armed) begin
        active_i = shadow_i;
        active_q = shadow_q;
        swap_armed = 0;
        last_swap_index = index;
        if (engine == ENGINE_SWAP)
          finish_update();
      end

      // loops
      kp = loop_reg & 'hf;
      ki = (loop_reg >> 4) & 'hf;
      threshold = (loop_reg >> 8) & 'hff;
      for (int k = 0; k < STREAMS; k++) begin
        bit lock_before;
        lock_before = loops[k].lock;
        loops[k].step(phase_word[k] & 'hfff, kp, ki, threshold);
        if (loops[k].lock != lock_before)
          lock_change_index[k] = index;
        result.correction[k] = loops[k].correction;
        result.lock[k] = loops[k].lock;
      end

      // filter and rotator
      for (int k = 0; k < STREAMS; k++) begin
        longint sum_i;
        longint sum_q;
        int v_i;
        int v_q;
        sum_i = 0;
        sum_q = 0;
        for (int s = 0; s < STREAMS; s++) begin
          for (int t = 0; t < TAPS; t++) begin
            sum_i += longint'(active_i[k][s][t]) * history_i[s][t] - longint'(active_q[k][s][t]) * history_q[s][t];
            sum_q += longint'(active_i[k][s][t]) * history_q[s][t] + longint'(active_q[k][s][t]) * history_i[s][t];
          end
        end
        v_i = int'(saturate((sum_i + 2048) >>> 12, 14));
        v_q = int'(saturate((sum_q + 2048) >>> 12, 14));
        rotate(v_i, v_q, result.correction[k], result.y_i[k], result.y_q[k]);
      end

      // captures
      if (window == WINDOW_OPEN) begin
        int address;
        address = index - window_start;
        for (int s = 0; s < STREAMS; s++) begin
          input_capture[s][address] = {result.correction[s][11:4], x_i[s][11:0], x_q[s][11:0]};
          output_capture_i[s][address] = result.y_i[s];
          output_capture_q[s][address] = result.y_q[s];
          if (!result.lock[s])
            lost_running[s] = 1;
        end
        if (address == WINDOW - 1) begin
          window = WINDOW_CLOSED;
          lost_record = lost_running;
          window_closed_index = index;
        end
      end

      result.index = index;
      result.valid = in_valid;
      result.frame = frame;
      index++;
      return result;
    endfunction

    // a sample leaving the east pins, with the applied mute setting and the format that
    // OFFSET selects on this edge

    function void east_output(inout output_sample_t sample);
      if (sample.valid && sample.frame) begin
        for (int k = 0; k < STREAMS; k++) begin
          if (applied[k] != mute[k])
            mute_changes[k][mute[k]]++;
        end
        applied = mute;
      end
      for (int k = 0; k < STREAMS; k++) begin
        sample.muted[k] = applied[k];
        if (applied[k]) begin
          sample.y_i[k] = 0;
          sample.y_q[k] = 0;
        end
      end
      sample.offset_binary = offset;
      if (applied != 0 && window_start >= 0 && sample.index >= window_start && sample.index < window_start + WINDOW)
        mute_record = 1;
    endfunction

    // channel reports

    function bit window_held();
      return window == WINDOW_WAIT || window == WINDOW_OPEN || window == WINDOW_CLOSED;
    endfunction

    function bit report(logic [31:0] word);
      int row;
      int address;
      int err_i;
      int err_q;
      int phi;
      longint c;
      longint s_value;
      longint ed_i;
      longint ed_q;

      if (window != WINDOW_CLOSED || engine != ENGINE_IDLE) begin
        drops = (drops + 1) & 'hffff;
        return 0;
      end
      row = word[31:30];
      address = word[29:21];
      err_i = sign_extend(word[19:10], 10);
      err_q = sign_extend(word[9:0], 10);
      phi = input_capture[row][address][31:24];
      c = cos_table[phi * 4];
      s_value = sin_table[phi * 4];
      ed_i = (longint'(err_i) * c + longint'(err_q) * s_value + 512) >>> 10;
      ed_q = (longint'(err_q) * c - longint'(err_i) * s_value + 512) >>> 10;
      for (int s = 0; s < STREAMS; s++) begin
        for (int t = 0; t < TAPS; t++) begin
          longint x_i;
          longint x_q;
          longint g_i;
          longint g_q;
          if (address - t < 0)
            continue;
          x_i = sign_extend(input_capture[s][address - t][23:12], 12);
          x_q = sign_extend(input_capture[s][address - t][11:0], 12);
          g_i = ed_i * x_i + ed_q * x_q;
          g_q = ed_q * x_i - ed_i * x_q;
          accumulator_i[row][s][t] = saturate(accumulator_i[row][s][t] + (g_i >>> 6), 32);
          accumulator_q[row][s][t] = saturate(accumulator_q[row][s][t] + (g_q >>> 6), 32);
        end
      end
      if (word[20])
        run_update();
      return 1;
    endfunction

    function longint next_estimate(longint estimate, longint accumulator, int smooth);
      return wrap(estimate + ((accumulator - estimate) >>> smooth), 32);
    endfunction

    function int next_tap(int tap, longint estimate, int mu, bit limit);
      longint step_value;
      step_value = estimate >>> mu;
      return int'(saturate(longint'(tap) - step_value - (limit ? longint'(tap >>> 3) : 0), 16));
    endfunction

    function void run_update();
      int mu;
      int smooth;
      mu = step_reg & 'hf;
      smooth = (step_reg >> 4) & 'hf;
      for (int k = 0; k < STREAMS; k++) begin
        over[k] = 0;
        for (int a = 0; a < WINDOW; a++) begin
          if (abs64(output_capture_i[k][a]) > level_reg || abs64(output_capture_q[k][a]) > level_reg)
            over[k] = 1;
        end
      end
      for (int k = 0; k < STREAMS; k++) begin
        if (!update_enable || lost_record[k] || mute_record)
          continue;
        for (int s = 0; s < STREAMS; s++) begin
          for (int t = 0; t < TAPS; t++) begin
            estimate_i[k][s][t] = next_estimate(estimate_i[k][s][t], accumulator_i[k][s][t], smooth);
            estimate_q[k][s][t] = next_estimate(estimate_q[k][s][t], accumulator_q[k][s][t], smooth);
            master_i[k][s][t] = next_tap(master_i[k][s][t], estimate_i[k][s][t], mu, over[k]);
            master_q[k][s][t] = next_tap(master_q[k][s][t], estimate_q[k][s][t], mu, over[k]);
          end
        end
      end
      foreach (accumulator_i[k, s, t]) begin
        accumulator_i[k][s][t] = 0;
        accumulator_q[k][s][t] = 0;
      end
      load_shadow();
      engine = ENGINE_SWAP;
    endfunction

    function void finish_update();
      window = WINDOW_NONE;
      updates = (updates + 1) & 'hffff;
      engine = ENGINE_IDLE;
      if (arm)
        accept_arm();
    endfunction

    function void accept_arm();
      arm = 0;
      window = WINDOW_WAIT;
    endfunction

    // register file

    function bit register_exists(int address);
      return address >= REG_ID && address <= REG_MUTE;
    endfunction

    function logic [15:0] register_mask(int address);
      case (address)
        REG_ID:      return 16'hffff;
        REG_CTRL:    return 16'h0007;
        REG_STATUS:  return 16'hffff;
        REG_STEP:    return 16'h00ff;
        REG_LEVEL:   return 16'h1fff;
        REG_LOOP:    return 16'hffff;
        REG_DROPS:   return 16'hffff;
        REG_UPDATES: return 16'hffff;
        REG_TAP_SEL: return 16'h003f;
        REG_TAP_I:   return 16'hffff;
        REG_TAP_Q:   return 16'hffff;
        REG_MUTE:    return 16'h010f;
        default:     return 16'h0000;
      endcase
    endfunction

    function logic [15:0] status_value();
      logic [15:0] value;
      value = '0;
      for (int k = 0; k < STREAMS; k++) begin
        value[k] = loops[k].lock;
        value[4 + k] = lost_record[k];
      end
      value[ST_ARM_PENDING] = arm || window == WINDOW_WAIT;
      value[ST_WINDOW_OPEN] = window == WINDOW_OPEN;
      value[ST_WINDOW_HELD] = window == WINDOW_CLOSED;
      value[ST_ENGINE_BUSY] = engine == ENGINE_SWAP;
      value[ST_INIT_DONE] = engine != ENGINE_RESET;
      value[ST_FETCH] = 0;
      value[ST_SWAP] = swap_armed;
      value[ST_MUTE] = mute != applied;
      return value;
    endfunction

    function logic [15:0] read_register(int address);
      case (address)
        REG_ID:      return ID_VALUE;
        REG_CTRL:    return {13'b0, offset, update_enable, arm};
        REG_STATUS:  return status_value();
        REG_STEP:    return 16'(step_reg);
        REG_LEVEL:   return 16'(level_reg);
        REG_LOOP:    return 16'(loop_reg);
        REG_DROPS:   return 16'(drops);
        REG_UPDATES: return 16'(updates);
        REG_TAP_SEL: return 16'(tap_select);
        REG_TAP_I:   return 16'(tap_i);
        REG_TAP_Q:   return 16'(tap_q);
        REG_MUTE:    return {7'b0, mute_record, 4'b0, mute};
        default:     return 16'h0000;
      endcase
    endfunction

    function void write_register(int address, logic [15:0] data);
      case (address)
        REG_CTRL: begin
          update_enable = data[1];
          offset = data[CTRL_OFFSET];
          if (data[0]) begin
            if (window_held() || arm)
              arm = 1;
            else
              accept_arm();
          end
        end
        REG_STEP:  step_reg = data & 'h00ff;
        REG_LEVEL: level_reg = data & 'h1fff;
        REG_LOOP:  loop_reg = data;
        REG_MUTE:  mute = data[3:0];
        REG_TAP_SEL: begin
          tap_select = data & 'h3f;
          fetch_tap();
        end
        default: ;
      endcase
    endfunction

    function void fetch_tap();
      int k;
      int s;
      int t;
      k = (tap_select >> 4) & 3;
      s = (tap_select >> 2) & 3;
      t = tap_select & 3;
      if (t < TAPS) begin
        tap_i = master_i[k][s][t] & 'hffff;
        tap_q = master_q[k][s][t] & 'hffff;
      end else begin
        tap_i = 0;
        tap_q = 0;
      end
    endfunction

  endclass

  // ring frames

  function automatic logic [7:0] ring_header(int hops, bit write, bit answered);
    return {1'b1, 3'(hops), write, answered, 2'b00};
  endfunction

endpackage
