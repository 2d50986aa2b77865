  // sustained traffic with two engine updates and the throughput figure

  task automatic test_workload();
    int index;
    real ratio;

    amplitude = '{1200, 1200, 1200, 1200};
    phase_step = '{37, -23, 61, -11};
    start_up();
    write_register(REG_STEP, 16'h0015);
    wait_samples(64);
    run_update(24);

    for (int f = 0; f < 4; f++) begin
      request_frame(index);
      wait_samples(100 + 13 * f);
    end
    run_update(24, 4'hf, 120);
    wait_samples(300);
    run_update(16);

    wait_samples(8);
    measure_active = 1;
    wait_samples(12288);
    measure_active = 0;
    ratio = real'(measure_last_edge - measure_first_edge + 4) / real'(measure_valid);
    $display("FIGURE dsp_cycles_per_sample %0.3f", ratio);
    if (measure_valid != measure_ticks || ratio > 4.0)
      fail($sformatf("%0d valid outputs in %0d samples", measure_valid, measure_ticks));
    request_frame(index);
    wait_samples(40);
    test_mute_sweep();
  endtask

  // rst_n alone, in mid-update and across ring accesses

  task automatic test_reset_dsp();
    int index;
    int made;
    realtime domain_time;
    logic [15:0] value;
    ring_frame record;
    ring_frame first_access;

    amplitude = '{1500, 1500, 1500, 1500};
    start_up();

    // configuration that the reset must clear
    write_register(REG_STEP, 16'h0023);
    write_register(REG_LEVEL, 16'h0800);
    write_register(REG_LOOP, 16'h3051);
    write_register(REG_CTRL, 16'h0000);
    write_register(REG_TAP_SEL, 16'h0015);
    check_register(REG_TAP_I);
    check_register(REG_LOOP);
    phase_step = '{50, -70, 20, 90};
    wait_samples(40);

    // reset while the engine works on an update
    open_window(index);
    wait_window_closed();
    send_reports(6, 4'hf, 1);
    wait_upd(6);
    assert_datapath_reset();
    note("rst_n asserted during the update");

    // the ring keeps working
    record = new_frame(2, 1, 0, REG_LEVEL, 16'h0555);
    ring_send(record, 4);
    record = new_frame(0, 1, 1, REG_LEVEL, 16'h0556);
    ring_send(record, 4);
    check_register(REG_ID);
    write_register(REG_LEVEL, 16'h0557);
    #(1500.0);

    // a ring write and a report meet the first cycles after release
    @(negedge clk_dsp);
    #(1.3);
    release_datapath_reset();
    domain_time = $realtime + (period_ns / 2.0 - 1.3) + 6.0 * period_ns;
    report_queue.push_back(report_word(0, 17, 0, 100, -100));
    ring_idle(1);
    forever begin
      @(posedge clk_ring);
      if ($realtime + 160.0 >= domain_time)
        break;
    end
    first_access = new_frame(0, 1, 0, REG_STEP, 16'h0042);
    ring_send(first_access, 4);
    ring_wait(first_access);
    made = judge_status(first_access, REG_STEP);
    note($sformatf("first ring write after the reset: status %02h", first_access.status));
    if (made == 1)
      models[0].write_register(REG_STEP, 16'h0042);

    // first report is taken in the first ready cycle
    wait_rpt_ready();
    wait_reports_taken();
    if (models[0].drops != 1 || last_taken_upd != ready_rise_upd)
      fail($sformatf("report offered before rpt_ready taken in clk_upd cycle %0d, rpt_ready rose in %0d",
                     last_taken_upd, ready_rise_upd));

    // registers back at their reset values
    if (made == 2) begin
      read_register(REG_STEP, value, 16'h0000);
      if (value[7:0] == 8'h42)
        models[0].write_register(REG_STEP, 16'h0042);
    end
    for (int address = REG_ID; address <= REG_TAP_Q; address++)
      check_register(address);

    // identity after the reset
    phase_step = '{-40, 25, 0, 77};
    request_frame(index);
    wait_samples(16);
    write_register(REG_TAP_SEL, 16'h0028);
    check_register(REG_TAP_I);
    write_register(REG_TAP_SEL, 16'h0024);
    check_register(REG_TAP_I);
    check_register(REG_TAP_Q);

    // reset across a ring write at several offsets
    for (int offset = 0; offset < 4; offset++) begin
      logic [15:0] rdata;
      record = new_frame(0, 1, 0, REG_LEVEL, 16'h0120 + offset);
      ring_idle(1);
      ring_send(record, 4);
      wait_ring_sampled(record, 3);
      #(offset * 61.0 + 7.0);
      assert_datapath_reset();
      ring_wait(record);
      made = judge_status(record, REG_LEVEL);
      ring_irregular = record.status[7:4] != 4'b1000;
      #(900.0 + offset * 3.1);
      release_datapath_reset();
      wait_rpt_ready();
      check_register(REG_LEVEL);
      check_register(REG_STEP);
      check_register(REG_CTRL);
      request_frame(index);
      wait_samples(12);
    end
    wait_samples(20);
    test_mute_reset();
    test_offset_reset_dsp();
  endtask

  // rst_ring_n alone across ring transfers while the datapath runs

  // values whose bytes all have bit 7 clear, so that no byte of a cut frame looks like a header
  function automatic logic [15:0] ring_reset_value(int address, int seed);
    case (address)
      REG_STEP:    return 16'h0030 + 16'(seed % 64);
      REG_LEVEL:   return 16'h0400 + 16'(seed * 5 % 128);
      default:     return 16'({2'(seed), 2'(seed / 4), 2'(seed % 3)});
    endcase
  endfunction

  task automatic test_reset_ring();
    int targets[3] = '{REG_STEP, REG_LEVEL, REG_TAP_SEL};
    int probes[3] = '{REG_LEVEL, REG_TAP_SEL, REG_STEP};
    int index;

    amplitude = '{900, 900, 900, 900};
    phase_step = '{0, 45, -60, 30};
    start_up();
    write_register(REG_STEP, 16'h0014);
    write_register(REG_MUTE, 16'h0006);

    for (int i = 0; i < 18; i++) begin
      int target;
      int probe;
      int edge_after;
      logic [15:0] old_value;
      logic [15:0] new_value;
      logic [15:0] probe_old;
      logic [15:0] probe_new;
      logic [15:0] value;
      ring_frame record;
      ring_frame probe_frame;

      target = targets[i % 3];
      probe = probes[i % 3];
      old_value = models[0].read_register(target);
      new_value = ring_reset_value(target, i + 1);
      probe_old = models[0].read_register(probe);
      probe_new = ring_reset_value(probe, 2 * i + 3);

      // reset lands inside the transfer
      ring_idle(1);
      record = new_frame(0, 1, 0, target, new_value);
      ring_send(record, 0);
      wait_ring_sampled(record, 0);
      #(10.0 + i * 23.0);
      // held past the cut frame's twelve byte slots, which the node still counts
      assert_ring_reset();
      repeat (12 + i % 3) @(posedge clk_ring);
      #(3.0 + (i % 4) * 5.0);
      release_ring_reset();

      // probe frame with its header on the first, second or third edge after release
      edge_after = 1 + i % 3;
      repeat (edge_after - 1) @(posedge clk_ring);
      probe_frame = new_frame(0, 1, 0, probe, probe_new);
      ring_send(probe_frame, 6);
      ring_wait(probe_frame);
      if (edge_after < 3 && !probe_frame.dropped)
        fail($sformatf("frame with its header on edge %0d after ring reset was served", edge_after));
      if (edge_after == 3) begin
        if (probe_frame.dropped || probe_frame.status[7:4] != 4'b1000)
          fail($sformatf("frame on the third edge after ring reset not served, status %02h", probe_frame.status));
        else
          models[0].write_register(probe, probe_new);
      end

      // the cut write holds its old or its new value, the rest stays
      read_register(target, value, 16'h0000);
      if ((value & models[0].register_mask(target)) == (new_value & models[0].register_mask(target)))
        models[0].write_register(target, new_value);
      else if ((value & models[0].register_mask(target)) != (old_value & models[0].register_mask(target)))
        fail($sformatf("register %02h read %04h after a ring reset, neither old %04h nor new %04h", target, value,
                       old_value, new_value));
      for (int address = REG_ID; address <= REG_MUTE; address++) begin
        if (address != REG_STATUS)
          check_register(address);
      end
      if (i % 6 == 5) begin
        request_frame(index);
        wait_samples(10);
      end
    end

    // the engine still serves after the ring resets
    run_update(12);
    wait_samples(30);
    test_offset_reset_ring();
    test_offset_reset_both();
  endtask

  // hitless swap with delayed samples across the frame boundary

  function automatic scripted_sample_t impulse(int stream, int value_i, int value_q, bit frame);
    scripted_sample_t entry;
    entry = '0;
    entry.valid = 1;
    entry.frame = frame;
    if (stream >= 0) begin
      entry.i[12 * stream +: 12] = 12'(value_i);
      entry.q[12 * stream +: 12] = 12'(value_q);
    end
    return entry;
  endfunction

  task automatic test_swap();
    int index;
    int swap_index;

    amplitude = '{800, 800, 800, 800};
    phase_step = '{20, -20, 35, -35};
    start_up();
    write_register(REG_STEP, 16'h0003);

    // first update, swapped on a frame between impulses
    open_window(index);
    wait_window_closed();
    send_reports(16, 4'hf, 1, 300);
    wait_status(ST_SWAP, 1, 1000);
    sample_script.push_back(impulse(0, 1500, -700, 0));
    sample_script.push_back(impulse(-1, 0, 0, 0));
    sample_script.push_back(impulse(2, -1100, 600, 0));
    sample_script.push_back(impulse(3, -900, 1100, 1));
    for (int n = 0; n < 5; n++)
      sample_script.push_back(impulse(-1, 0, 0, 0));
    wait (sample_script.size() == 0);
    swap_index = last_frame_index;
    if (models[0].last_swap_index != swap_index)
      fail("scripted frame did not carry the swap");
    note($sformatf("swap at sample %0d with impulses at %0d, %0d and %0d", swap_index, swap_index - 3,
                   swap_index - 1, swap_index));
    wait_rpt_ready();
    check_register(REG_UPDATES);

    // frames with no swap armed change nothing
    for (int f = 0; f < 3; f++) begin
      request_frame(index);
      wait_samples(20);
    end

    // impulses on stream 0 alone and stream 3 alone
    for (int stream = 0; stream < 4; stream += 3) begin
      sample_script.push_back(impulse(stream, 2047, -2048, 0));
      for (int n = 0; n < 8; n++)
        sample_script.push_back(impulse(-1, 0, 0, 0));
      wait (sample_script.size() == 0);
      wait_samples(12);
    end

    // second update, random samples straddling the swap
    run_update(16, 4'hf, 40);
    wait_samples(20);

    // swap on a frame right after another frame
    open_window(index);
    wait_window_closed();
    send_reports(8, 4'b1010, 1, 400);
    wait_status(ST_SWAP, 1, 1000);
    sample_script.push_back(impulse(1, 700, 700, 1));
    sample_script.push_back(impulse(1, -700, 700, 1));
    sample_script.push_back(impulse(-1, 0, 0, 0));
    wait (sample_script.size() == 0);
    if (models[0].last_swap_index != last_frame_index - 1)
      fail("swap not taken on the first of two frames");
    wait_rpt_ready();
    wait_samples(24);
    test_offset_sweep();
  endtask

  // capture window, reports, update and the master taps

  task automatic test_capture();
    int start;
    int swap_index;

    amplitude = '{1000, 1000, 1000, 1000};
    phase_step = '{120, -90, 45, -200};
    start_up();
    write_register(REG_STEP, 16'h0014);

    // reports with no window are dropped
    send_reports(3, 4'hf, 0);
    check_register(REG_DROPS);

    // window open, reports still dropped
    open_window(start);
    wait_samples(100);
    check_register(REG_STATUS, 16'h0700);
    send_reports(2, 4'hf, 0);
    check_register(REG_DROPS);
    wait_window_closed();

    // reports long after the close, while the phases move on
    wait_samples(300);
    send_reports(10, 4'hf, 0);

    // a request while the window is held stays pending
    write_register(REG_CTRL, 16'h0003);
    check_register(REG_CTRL);
    check_register(REG_STATUS, 16'h0700);
    send_reports(6, 4'hf, 1);
    complete_update(swap_index);
    check_register(REG_CTRL);

    check_master_taps();

    // the pending request opens the next window
    request_frame(start);
    if (models[0].window_start != start)
      fail("pending request did not start a window at the next frame");
    reports_before_close(start);
    send_reports(12, 4'hf, 1);
    complete_update(swap_index);
    check_master_taps(4'b1001);
    wait_samples(20);
  endtask

  // loops with frequency offsets, lock flags and the phase latency

  task automatic test_phase();
    int jump_index;
    int latency;
    int before_i;
    int before_q;
    int rest;

    hold_samples = 1;
    fixed_i = '{1000, -1500, 700, 2000};
    fixed_q = '{-300, 800, -1900, 100};
    write_register(REG_LOOP, 16'h3052);
    start_up();
    wait_samples(40);

    // one phase step on antenna 0, seen 7 clk_sym cycles later
    before_i = int'($signed(out_i[13:0]));
    before_q = int'($signed(out_q[13:0]));
    @(sym_tick);
    phase_accumulator[0] = (phase_accumulator[0] + (600 << 8)) & 'hfffff;
    jump_index = sym_index;
    latency = -1;
    for (int n = 0; n < 20 && latency < 0; n++) begin
      @(sym_tick);
      if (int'($signed(out_i[13:0])) != before_i || int'($signed(out_q[13:0])) != before_q)
        latency = LATENCY_SYM + (sym_index - 9 - jump_index);
    end
    $display("phase to output latency %0d clk_sym cycles", latency);
    if (latency != LATENCY_SYM)
      fail($sformatf("phase to output latency %0d", latency));

    // frequency offsets on three antennas
    phase_step = '{0, 300, -500, 1200};
    wait_samples(200);
    check_register(REG_STATUS, 16'h000f);
    hold_samples = 0;
    amplitude = '{2048, 2048, 2048, 2048};
    wait_samples(150);
    check_register(REG_STATUS, 16'h000f);

    // a jump beyond THR drops the lock for a while
    phase_accumulator[2] = (phase_accumulator[2] + (1500 << 8)) & 'hfffff;
    for (int r = 0; r < 4; r++)
      check_register(REG_STATUS, 16'h000f);

    // new loop gains once every loop is at rest
    phase_step = '{0, 0, 0, 0};
    rest = 0;
    for (int n = 0; n < 2000 && rest < 24; n++) begin
      @(sym_tick);
      rest++;
      for (int k = 0; k < 4; k++) begin
        if (models[0].loops[k].frequency != 0 || (models[0].loops[k].theta >> 8) != (phase_accumulator[k] >> 8))
          rest = 0;
      end
    end
    if (rest >= 24) begin
      write_register(REG_LOOP, 16'h2071);
      check_register(REG_LOOP);
      phase_step = '{-700, 260, 0, 90};
      wait_samples(250);
      check_register(REG_STATUS, 16'h000f);
    end else begin
      note("loops never came to rest, loop gains left unchanged");
    end
    wait_samples(30);

    // tap fetches among back-to-back reports, in this run to keep within the runs allowed
    test_fetch();
  endtask

  // register access over the ring

  task automatic test_ring();
    logic [15:0] rdata;
    int made;
    int addresses[8] = '{'h0C, 'h0F, 'h10, 'h3F, 'h7F, 'h80, 'hC5, 'hFF};
    ring_frame record;

    amplitude = '{600, 600, 600, 600};
    start_up();
    wait_samples(10);

    // reset values
    for (int address = REG_ID; address <= REG_TAP_Q; address++)
      check_register(address);

    // read-write registers, all bits written
    write_register(REG_STEP, 16'hffff);
    check_register(REG_STEP);
    write_register(REG_STEP, 16'h0037);
    check_register(REG_STEP);
    write_register(REG_LEVEL, 16'hffff);
    check_register(REG_LEVEL);
    write_register(REG_LEVEL, 16'h0a5a);
    check_register(REG_LEVEL);
    write_register(REG_LOOP, 16'h2b73);
    check_register(REG_LOOP);
    write_register(REG_LOOP, 16'h4062);
    write_register(REG_CTRL, 16'hfffc);
    check_register(REG_CTRL);
    write_register(REG_CTRL, 16'h0002);
    check_register(REG_CTRL);
    write_register(REG_TAP_SEL, 16'hffc0);
    check_register(REG_TAP_SEL);
    check_register(REG_TAP_I);
    write_register(REG_TAP_SEL, 16'h0015);
    check_register(REG_TAP_SEL);
    check_register(REG_TAP_I);
    check_register(REG_TAP_Q);

    // read-only registers ignore writes
    write_register(REG_ID, 16'h1234);
    write_register(REG_STATUS, 16'hffff);
    write_register(REG_DROPS, 16'h00ff);
    write_register(REG_UPDATES, 16'h0f0f);
    write_register(REG_TAP_I, 16'h5555);
    write_register(REG_TAP_Q, 16'haaaa);
    for (int address = REG_ID; address <= REG_TAP_Q; address++)
      check_register(address);

    // unmapped addresses
    foreach (addresses[a]) begin
      register_access(addresses[a], 0, 16'h0000, rdata, made);
      register_access(addresses[a], 1, 16'hbeef, rdata, made);
    end
    for (int address = REG_ID; address <= REG_TAP_Q; address++)
      check_register(address);

    // frames for other nodes and answered frames pass by
    for (int hops = 1; hops < 8; hops++) begin
      record = new_frame(hops, hops % 2, 0, REG_LEVEL, 16'h0101 * hops);
      record.bytes[9] = 8'hc3;
      ring_send(record, 2, 8'h35);
      record = new_frame(hops, 0, 1, REG_STEP, 16'h7f7f);
      ring_send(record, 1, 8'h7f);
    end
    record = new_frame(0, 1, 1, REG_LEVEL, 16'h0999);
    ring_send(record, 3);
    record = new_frame(0, 0, 1, REG_ID, 16'h0000);
    ring_send(record, 0);
    ring_wait(record);
    for (int address = REG_ID; address <= REG_TAP_Q; address++)
      check_register(address);

    // back to back frames may find the handshake busy
    begin
      ring_frame burst[6];
      ring_allow_busy = 1;
      for (int n = 0; n < 6; n++) begin
        burst[n] = new_frame(0, 1, 0, REG_LEVEL, 16'h0300 + 16'(n));
        ring_send(burst[n], 0);
      end
      ring_wait(burst[5]);
      for (int n = 0; n < 6; n++) begin
        if (judge_status(burst[n], REG_LEVEL) == 1)
          models[0].write_register(REG_LEVEL, 16'h0300 + 16'(n));
        $display("back to back write %0d: status %02h", n, burst[n].status);
      end
      ring_allow_busy = 0;
      ring_irregular = 0;
      ring_idle(4);
      check_register(REG_LEVEL);
    end
    wait_samples(20);
    test_mute_registers();
    test_offset_registers();
  endtask

  // rst_n released at offsets across a clk_dsp period

  longint sync_edge = -1;

  task automatic test_divider();
    int index;
    amplitude = '{2048, 2048, 2048, 2048};
    phase_step = '{11, 0, -17, 5};
    for (int offset = 0; offset < 12; offset++) begin
      real delay;
      int n_sync;
      int n_valid;
      longint valid_edge;

      if (offset > 0) begin
        #(3.7 * offset);
        assert_datapath_reset();
        #(40.0);
        @(negedge clk_dsp);
        delay = period_ns * (offset + 0.5) / 12.0;
        #(delay);
        release_datapath_reset();
      end

      // first common edge marked by div_sync_, and the first valid output
      sync_edge = -1;
      valid_edge = -1;
      fork
        begin
          while (sync_edge < 0) begin
            @(negedge clk_dsp);
            if (div_sync_w === 1'b1)
              sync_edge = dsp_edge + 1;
          end
        end
        begin
          while (valid_edge < 0) begin
            @(negedge clk_dsp);
            if (out_valid === 1'b1)
              valid_edge = dsp_edge;
          end
        end
        begin
          start_up();
        end
      join
      n_sync = int'(sync_edge - 4 - first_edge);
      // the first sample is taken on the second clk_sym edge after release and leaves 28 edges later
      n_valid = int'(valid_edge - 36 - first_edge);
      $display("release %0d: domains left reset %0d clk_dsp edges after release (div_sync_), %0d (out_valid)", offset,
               n_sync, n_valid);
      if (n_sync != 6 || n_valid != 6)
        fail($sformatf("reset release count %0d and %0d, expected 6", n_sync, n_valid));
      wait_samples(24);
    end
  endtask

  // full scale through the rotator and the filter

  task automatic test_saturate();
    int index;

    write_register(REG_LOOP, 16'h40f0);
    start_up();

    // corners at every 45 degrees
    for (int step = 0; step < 8; step++) begin
      for (int k = 0; k < 4; k++)
        phase_accumulator[k] = ((step * 512 + k * 64) << 8) & 'hfffff;
      hold_samples = 1;
      fixed_i = '{2047, -2048, 2047, -2048};
      fixed_q = '{2047, -2048, -2048, 2047};
      wait_samples(6);
      hold_samples = 0;
      full_scale = 1;
      wait_samples(10);
    end

    // taps driven to full scale by one update
    write_register(REG_STEP, 16'h0000);
    full_scale = 0;
    amplitude = '{2048, 2048, 2048, 2048};
    run_update(14);

    full_scale = 1;
    for (int step = 0; step < 8; step++) begin
      for (int k = 0; k < 4; k++)
        phase_accumulator[k] = ((step * 512 + 256 * k) << 8) & 'hfffff;
      wait_samples(12);
    end
    full_scale = 0;
    wait_samples(40);
    $display("saturated outputs judged: %0d", saturated_outputs);
    if (saturated_outputs < 200)
      fail("too few saturated outputs to judge the limits");
    test_mute_streams();
    test_offset_mute();
  endtask

  // arm in every clk_sym cycle around a frame strobe

  task automatic test_arm_sweep();
    int early;
    int late;
    int distinct_levels;
    string outcome;

    amplitude = '{300, 300, 300, 300};
    phase_step = '{15, -15, 25, -25};
    start_up();
    write_register(REG_STEP, 16'h0016);
    write_register(REG_LEVEL, 16'h09c4);
    distinct_levels = 0;
    early = 0;
    late = 0;
    outcome = "";

    for (int position = 0; position < 10; position++) begin
      ring_frame record;
      int first_frame;
      int second_frame;
      int swap_index;

      ring_idle(2);
      record = new_frame(0, 1, 0, REG_CTRL, {13'b0, models[0].offset, models[0].update_enable, 1'b1});
      ring_send(record, 4);
      wait_ring_sampled(record, 0);
      @(sym_tick);
      repeat (position) @(sym_tick);

      // frame F, with large samples on two streams until the next frame
      split_at_frame = 1;
      amplitude = position % 2 ? '{300, 300, 2047, 2047} : '{2047, 2047, 300, 300};
      request_frame(first_frame);
      ring_wait(record);
      if (judge_status(record, REG_CTRL) != 1)
        fail("arm write not made");
      check_register(REG_STATUS, 16'h0100);
      wait_samples(8);

      // frame F2 starts the window of the late candidate
      amplitude = '{300, 300, 300, 300};
      request_frame(second_frame);
      wait (sym_index >= first_frame + WINDOW);
      amplitude = position % 2 ? '{2047, 2047, 300, 300} : '{300, 300, 2047, 2047};
      wait (sym_index >= second_frame + WINDOW);
      amplitude = '{300, 300, 300, 300};
      wait_samples(LATENCY_SYM + 6);
      wait_status(ST_WINDOW_HELD, 1);

      send_reports(10, 4'hf, 1);
      if (models.size() == 2 && models[0].over == models[1].over)
        note($sformatf("position %0d: both frames give the same level flags", position));
      else
        distinct_levels++;
      wait_status(ST_SWAP, 1, 1000);
      request_frame(swap_index);
      wait_samples(40);
      if (models.size() != 1) begin
        fail($sformatf("position %0d: the update does not tell the two frames apart", position));
        while (models.size() > 1)
          models.delete(models.size() - 1);
      end else if (models[0].window_start == first_frame) begin
        early++;
        outcome = {outcome, "F"};
      end else begin
        late++;
        outcome = {outcome, "L"};
      end
      wait_rpt_ready();
      check_register(REG_UPDATES);
    end
    $display("arm sweep: window on the frame after the request (F) or the next one (L): %s", outcome);
    if (early == 0 || late == 0)
      fail("the sweep did not cross the point where the request is taken");
    if (distinct_levels == 0)
      fail("no sweep position could tell the output capture's frame");
  endtask

  // a loop loses and regains lock inside the window

  task automatic test_lock_lost();
    int start;
    int swap_index;

    amplitude = '{1000, 1000, 1000, 1000};
    phase_accumulator = '{100 << 8, 900 << 8, 2000 << 8, 3000 << 8};
    start_up();
    write_register(REG_STEP, 16'h0014);
    wait_samples(200);

    open_window(start);
    wait (sym_index >= start + 100);
    phase_accumulator[1] = (phase_accumulator[1] + (1000 << 8)) & 'hfffff;
    wait_window_closed();
    if (models[0].lost_record[1] != 1 || models[0].loops[1].lock != 1)
      fail("stimulus did not lose and regain lock on loop 1 inside the window");

    // lock lost after the close leaves the window usable
    phase_accumulator[2] = (phase_accumulator[2] + (900 << 8)) & 'hfffff;
    wait_samples(5);
    send_reports(16, 4'hf, 1);
    complete_update(swap_index);
    check_master_taps(4'b0110);

    // next window without a loss updates every row, and while it is open STATUS still
    // gives the record of the window before
    wait_samples(60);
    open_window(start);
    wait_samples(40);
    check_register(REG_STATUS, 16'h00f0);
    wait_window_closed();
    send_reports(12, 4'hf, 1);
    complete_update(swap_index);
    check_master_taps(4'b0010);
    wait_samples(20);
    test_offset_sweep();
  endtask

  // gaps in in_valid, also inside a window

  task automatic test_gaps();
    int start;
    int swap_index;

    amplitude = '{1400, 1400, 1400, 1400};
    phase_step = '{30, -60, 90, -10};
    start_up();
    write_register(REG_STEP, 16'h0014);
    gap_percent = 20;
    gap_frames = 1;
    wait_samples(100);
    run_update(16);
    wait_samples(200);

    open_window(start);
    wait (sym_index >= start + 200);
    traffic = 0;
    wait_samples(20);
    traffic = 1;
    wait_window_closed();
    send_reports(20, 4'hf, 1);
    complete_update(swap_index);
    wait_samples(100);
    gap_percent = 0;
    gap_frames = 0;
    wait_samples(20);
    test_mute_record();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":  test_workload();
      "reset_dsp": test_reset_dsp();
      "reset_ring": test_reset_ring();
      "swap":      test_swap();
      "capture":   test_capture();
      "phase":     test_phase();
      "ring":      test_ring();
      "divider":   test_divider();
      "saturate":  test_saturate();
      "arm_sweep": test_arm_sweep();
      "lock_lost": test_lock_lost();
      "gaps":      test_gaps();
      "offset":    test_offset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
