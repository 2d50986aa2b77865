  // MUTE writes on their way to the register file

  class mute_write;
    ring_frame  record;
    logic [3:0] value;
    realtime    byte9_time = 0.0;
    logic [7:0] status = '0;
    bit         answered = 0;
    prc_model   early[$];
  endclass

  mute_write mute_flight[$];
  realtime   mute_edge_time = 0.0;
  int        mute_between = 0;
  int        mute_took_old = 0;
  int        mute_took_new = 0;
  int        mute_took_either = 0;
  prc_model  mute_fork_old[$];
  prc_model  mute_fork_new[$];
  bit        mute_frames_on = 0;
  int        mute_frame_spacing = 2;
  int        mute_sources = 0;

  function automatic bit mute_done(logic [7:0] status);
    return status[7:4] == 4'b1000;
  endfunction

  // every frame sent is seen here, and writes of MUTE for this node are followed
  function automatic void mute_track(ring_frame record);
    mute_write entry;
    if (!record.bytes[0][7] || record.bytes[0][6:4] != 3'd0 || !record.bytes[0][3] || record.bytes[0][2] ||
        record.bytes[1] != 8'(REG_MUTE))
      return;
    entry = new();
    entry.record = record;
    entry.value = record.bytes[3][3:0];
    mute_flight.push_back(entry);
  endfunction

  // byte 9 leaves ring_out on the clk_ring edge that takes it from ring_in
  always @(posedge clk_ring) begin
    mute_write entry;
    entry = null;
    if (ring_driven.frame >= 0 && ring_driven.position == 9) begin
      foreach (mute_flight[i])
        if (mute_flight[i].record.id == ring_driven.frame)
          entry = mute_flight[i];
    end
    if (entry != null) begin
      entry.byte9_time = $realtime;
      #1.0;
      entry.status = ring_out;
      entry.answered = 1;
    end
  end

  always @(posedge clk_dsp) mute_edge_time = $realtime;

  // writes in flight when rst_n falls end with the reset
  always @(negedge rst_n) mute_flight.delete();

  function automatic bit mute_is_early(prc_model candidate, mute_write entry);
    foreach (entry.early[i])
      if (entry.early[i] == candidate)
        return 1;
    return 0;
  endfunction

  function automatic bit mute_alive(prc_model group[$]);
    foreach (models[c])
      foreach (group[i])
        if (models[c] == group[i])
          return 1;
    return 0;
  endfunction

  // which value the design took at the last boundary that forked the candidates
  function automatic void mute_count_outcome();
    bit old_alive;
    bit new_alive;
    if (mute_fork_new.size() == 0)
      return;
    old_alive = mute_alive(mute_fork_old);
    new_alive = mute_alive(mute_fork_new);
    if (old_alive && new_alive)
      mute_took_either++;
    else if (old_alive)
      mute_took_old++;
    else if (new_alive)
      mute_took_new++;
    mute_fork_old.delete();
    mute_fork_new.delete();
  endfunction

  // a write whose byte 9 has left: into every candidate if it was made, else the early ones go
  function automatic void mute_finish(mute_write entry);
    bit late_alive;
    late_alive = 0;
    foreach (models[c])
      if (!mute_is_early(models[c], entry))
        late_alive = 1;
    if (mute_done(entry.status)) begin
      foreach (models[c])
        models[c].mute = entry.value;
      return;
    end
    if (entry.early.size() == 0)
      return;
    if (!late_alive) begin
      fail($sformatf("MUTE write answered %02h changed the east outputs", entry.status));
      return;
    end
    for (int c = models.size() - 1; c >= 0; c--) begin
      if (mute_is_early(models[c], entry))
        models.delete(c);
    end
  endfunction

  // settles the writes in flight at a clk_sym edge, and forks the candidates at a boundary
  // that lies between byte 3 and byte 9 of a write, where the design may take either value
  function automatic void mute_settle(bit boundary);
    mute_write entry;
    int count;
    while (mute_flight.size() > 0) begin
      entry = mute_flight[0];
      if (entry.answered && mute_edge_time > entry.byte9_time)
        mute_finish(entry);
      else if (!(entry.record.done && !entry.answered))
        break;
      void'(mute_flight.pop_front());
    end
    if (!boundary || mute_flight.size() == 0)
      return;
    entry = mute_flight[0];
    if (entry.record.byte3_time == 0.0 || mute_edge_time <= entry.record.byte3_time)
      return;
    if (entry.answered && !mute_done(entry.status))
      return;
    mute_between++;
    count = models.size();
    for (int c = 0; c < count; c++) begin
      prc_model twin;
      if (models[c].mute == entry.value)
        continue;
      twin = models[c].copy();
      twin.mute = entry.value;
      models.push_back(twin);
      entry.early.push_back(twin);
      mute_fork_old.push_back(models[c]);
      mute_fork_new.push_back(twin);
    end
    if (models.size() > 16)
      fail($sformatf("%0d candidates open at a MUTE boundary", models.size()));
  endfunction

  // the applied setting on the sample that leaves at this clk_sym edge
  function automatic void mute_outputs(int due);
    bit boundary;
    mute_count_outcome();
    boundary = 0;
    foreach (models[0].pending_outputs[i]) begin
      if (models[0].pending_outputs[i].index == due)
        boundary = models[0].pending_outputs[i].valid && models[0].pending_outputs[i].frame;
    end
    mute_settle(boundary);
    offset_settle(due);
    foreach (models[c]) begin
      foreach (models[c].pending_outputs[i]) begin
        output_sample_t sample;
        if (models[c].pending_outputs[i].index != due)
          continue;
        sample = models[c].pending_outputs[i];
        models[c].east_output(sample);
        models[c].pending_outputs[i] = sample;
      end
    end
  endfunction

  // a muted stream drives the zero code of its format also while out_valid is low
  function automatic bit mute_idle_matches(output_sample_t expected, output string detail);
    logic [13:0] zero;
    detail = "";
    zero = east_word(0, expected.offset_binary);
    for (int k = 0; k < 4; k++) begin
      if (expected.muted[k] && (out_i[14 * k +: 14] !== zero || out_q[14 * k +: 14] !== zero)) begin
        detail = $sformatf("index %0d stream %0d: out %h %h while muted and not valid, expected %h in %s",
                           expected.index, k, out_i[14 * k +: 14], out_q[14 * k +: 14], zero,
                           format_name(expected.offset_binary));
        return 0;
      end
    end
    return 1;
  endfunction

  // checks and waits

  task automatic check_mute_pending(bit expected);
    logic [15:0] value;
    int made;
    if (models[0].status_value()[ST_MUTE] != expected)
      fail($sformatf("bench: the model's mute pending bit is %b, the test expects %b",
                     models[0].status_value()[ST_MUTE], expected));
    register_access(REG_STATUS, 0, 16'h0000, value, made);
    if (made != 1) begin
      fail("STATUS read for the mute pending bit not answered with done");
      return;
    end
    registers_judged++;
    if (value[ST_MUTE] !== expected)
      fail($sformatf("STATUS %04h: mute pending bit %b, expected %b (MUTE %h, applied %h)", value, value[ST_MUTE],
                     expected, models[0].mute, models[0].applied));
  endtask

  // one frame strobe, then wait until its output has left
  task automatic mute_frame();
    int index;
    request_frame(index);
    wait_samples(LATENCY_SYM + 2);
  endtask

  // frame strobe on the input sample with this index, which must be valid
  task automatic frame_at(int index);
    while (sym_index < index)
      @(sym_tick);
    if (sym_index != index)
      fail($sformatf("frame wanted at sample %0d, already at %0d", index, sym_index));
    frame_pending++;
    @(sym_tick);
    if (last_frame_index != index)
      fail($sformatf("frame wanted at sample %0d, taken at %0d", index, last_frame_index));
  endtask

  // frame strobes every few samples while mute_frames_on is set
  task automatic mute_frame_source();
    mute_sources++;
    while (mute_frames_on) begin
      wait_samples($urandom_range(1, mute_frame_spacing));
      if (mute_frames_on)
        frame_pending++;
    end
    mute_sources--;
  endtask

  function automatic void check_mute_changes(int counts[4][2], string where);
    for (int k = 0; k < 4; k++) begin
      if (models[0].mute_changes[k][1] <= counts[k][1] || models[0].mute_changes[k][0] <= counts[k][0])
        fail($sformatf("%s: stream %0d was not muted and unmuted at a judged boundary", where, k));
    end
  endfunction

  // register, read-back and pending bit

  task automatic test_mute_registers();
    check_register(REG_MUTE);

    // bit 8 and the unused bits ignore writes
    write_register(REG_MUTE, 16'hffff);
    check_register(REG_MUTE);
    check_mute_pending(1);
    write_register(REG_MUTE, 16'h0105);
    check_register(REG_MUTE);
    check_mute_pending(1);
    wait_samples(30);
    check_mute_pending(1);

    // the boundary applies it
    mute_frame();
    check_mute_pending(0);
    check_register(REG_STATUS);
    wait_samples(20);

    // a write of the applied value leaves nothing pending
    write_register(REG_MUTE, 16'h0005);
    check_mute_pending(0);
    write_register(REG_MUTE, 16'h0000);
    check_register(REG_MUTE);
    check_mute_pending(1);
    mute_frame();
    check_mute_pending(0);
    check_register(REG_MUTE);
    wait_samples(10);
  endtask

  // each stream alone, all four, and a change of streams on one boundary

  task automatic test_mute_streams();
    logic [3:0] settings[$];
    int counts[4][2];

    counts = models[0].mute_changes;
    for (int k = 0; k < 4; k++) begin
      settings.push_back(4'(1 << k));
      settings.push_back(4'h0);
    end
    settings.push_back(4'hf);
    settings.push_back(4'h0);
    settings.push_back(4'h3);
    settings.push_back(4'hc);
    settings.push_back(4'h9);
    settings.push_back(4'h6);
    settings.push_back(4'h0);

    foreach (settings[n]) begin
      // written in mid-frame, applied only by the next frame strobe
      wait_samples($urandom_range(3, 17));
      write_register(REG_MUTE, {12'h000, settings[n]});
      check_register(REG_MUTE, 16'h000f);
      check_mute_pending(1);
      wait_samples($urandom_range(5, 40));
      mute_frame();
      check_mute_pending(0);
      if (n == 10)
        full_scale = 1;
      if (n == 13)
        full_scale = 0;
    end
    check_mute_changes(counts, "streams");
    wait_samples(20);
  endtask

  // writes in consecutive ring frames while frame strobes come every few samples

  task automatic test_mute_sweep();
    int counts[4][2];
    logic [3:0] value;

    counts = models[0].mute_changes;
    for (int pass = 0; pass < 6; pass++) begin
      ring_gap = pass % 2 ? 0 : 4;
      ring_allow_busy = ring_gap == 0;
      mute_frame_spacing = 2 + pass * 2;
      mute_frames_on = 1;
      fork
        mute_frame_source();
      join_none
      for (int n = 0; n < 10; n++) begin
        do
          value = 4'($urandom_range(15));
        while (value == models[0].mute);
        write_register(REG_MUTE, {12'h000, value});
        if (n % 4 == 3)
          check_register(REG_MUTE, 16'h000f);
      end
      mute_frames_on = 0;
      wait (mute_sources == 0 && frame_pending == 0);
      wait_samples(LATENCY_SYM + 2);
      ring_allow_busy = 0;
      ring_gap = 4;
      ring_irregular = 0;
      check_register(REG_MUTE, 16'h000f);
      check_mute_pending(0);
    end
    $display("mute sweep: %0d boundaries between byte 3 and byte 9 of a write, forks resolved old %0d, new %0d, open %0d",
             mute_between, mute_took_old, mute_took_new, mute_took_either);
    if (mute_between == 0)
      fail("no boundary fell between byte 3 and byte 9 of a MUTE write");
    check_mute_changes(counts, "sweep");
    write_register(REG_MUTE, 16'h0000);
    mute_frame();
  endtask

  // the record and the update that follows a window with a muted stream

  function automatic bit tap_differs(prc_model a, prc_model b, int k, int s, int t);
    return a.master_i[k][s][t] != b.master_i[k][s][t] || a.master_q[k][s][t] != b.master_q[k][s][t];
  endfunction

  task automatic check_master_tap(int k, int s, int t);
    write_register(REG_TAP_SEL, 16'({k[1:0], s[1:0], t[1:0]}));
    check_register(REG_TAP_I);
    check_register(REG_TAP_Q);
  endtask

  // Reports for a closed window. A model copy with the other record takes the same reports,
  // and the taps where the two outcomes part are read back, one per row.
  task automatic mute_update(bit held);
    int swap_index;
    int rows_apart;
    prc_model other;
    logic [31:0] words[$];

    if (models[0].mute_record != held)
      fail($sformatf("bench: the model's mute record is %b, the test expects %b", models[0].mute_record, held));
    other = models[0].copy();
    other.mute_record = !held;
    for (int r = 0; r < 16; r++)
      words.push_back(report_word(r % 4, $urandom_range(511), r == 15, int'($urandom_range(800)) - 400,
                                  int'($urandom_range(800)) - 400));
    foreach (words[r]) begin
      report_queue.push_back(words[r]);
      void'(other.report(words[r]));
    end
    wait_reports_taken();
    complete_update(swap_index);

    rows_apart = 0;
    for (int k = 0; k < 4; k++) begin
      bit found;
      found = 0;
      for (int s = 0; s < 4 && !found; s++) begin
        for (int t = 0; t < TAPS && !found; t++) begin
          if (tap_differs(models[0], other, k, s, t)) begin
            check_master_tap(k, s, t);
            found = 1;
          end
        end
      end
      if (found)
        rows_apart++;
      else
        check_master_tap(k, k, 0);
    end
    note($sformatf("update after a window with mute record %b: %0d rows told apart", held, rows_apart));
    if (rows_apart == 0)
      fail("bench: the reports do not tell a held update from a free one");
  endtask

  task automatic test_mute_record();
    int start;

    write_register(REG_STEP, 16'h0013);
    gap_percent = 15;
    gap_frames = 1;

    // stream 2 muted by the window's own frame strobe
    write_register(REG_MUTE, 16'h0004);
    check_register(REG_MUTE);
    open_window(start);
    wait_samples(LATENCY_SYM + 4);
    check_register(REG_MUTE);
    wait_window_closed();
    check_register(REG_MUTE);
    mute_update(1);

    // the record holds through writes until the next window starts
    write_register(REG_MUTE, 16'h0000);
    check_register(REG_MUTE);
    wait_samples(30);

    // unmuted by the next window's frame strobe, after muted samples of earlier indices
    open_window(start);
    wait_samples(LATENCY_SYM + 4);
    check_register(REG_MUTE);
    write_register(REG_MUTE, 16'h0100);
    check_register(REG_MUTE);
    wait_window_closed();
    mute_update(0);

    // muted from the window's last sample on
    gap_percent = 0;
    gap_frames = 0;
    open_window(start);
    write_register(REG_MUTE, 16'h0001);
    check_register(REG_MUTE);
    frame_at(start + WINDOW - 1);
    wait_window_closed();
    check_register(REG_MUTE);
    mute_update(1);
    write_register(REG_MUTE, 16'h0000);
    mute_frame();

    // muted from the first sample after the window
    open_window(start);
    write_register(REG_MUTE, 16'h0008);
    frame_at(start + WINDOW);
    wait_window_closed();
    check_register(REG_MUTE);
    mute_update(0);
    write_register(REG_MUTE, 16'h0000);
    mute_frame();
    check_register(REG_MUTE);
    wait_samples(20);
  endtask

  // rst_n with streams muted, and the first ring frames after it

  task automatic test_mute_reset();
    int index;
    int both_reset;
    int first_served;
    int offsets[8] = '{-200, 0, 120, 240, 360, 480, 600, 760};

    // streams muted and the record set when rst_n falls
    write_register(REG_MUTE, 16'h000a);
    mute_frame();
    open_window(index);
    wait_samples(40);
    check_register(REG_MUTE);
    assert_datapath_reset();
    note("rst_n asserted with streams 1 and 3 muted");
    #(800.0);
    release_datapath_reset();
    wait_rpt_ready();
    check_register(REG_MUTE);
    check_mute_pending(0);
    request_frame(index);
    wait_samples(20);
    check_register(REG_MUTE);

    // two MUTE writes with the release at offsets from the first header
    both_reset = 0;
    first_served = 0;
    foreach (offsets[trial]) begin
      ring_frame first;
      ring_frame second;
      logic [3:0] value_first;
      logic [3:0] value_second;
      string outcome;

      value_first = 4'(1 + trial % 7);
      value_second = {1'b1, ~value_first[2:0]};
      ring_idle(2);
      assert_datapath_reset();
      #(400.0 + 7.3 * trial);
      first = new_frame(0, 1, 0, REG_MUTE, {12'h000, value_first});
      second = new_frame(0, 1, 0, REG_MUTE, {12'h000, value_second});
      if (offsets[trial] < 0) begin
        release_datapath_reset();
        #(-offsets[trial]);
        ring_send(first, 0);
        ring_send(second, 4);
      end else begin
        ring_send(first, 0);
        ring_send(second, 4);
        wait_ring_sampled(first, 0);
        #(offsets[trial]);
        release_datapath_reset();
      end
      ring_wait(second);
      outcome = $sformatf("release %0d ns from the header: statuses %02h %02h", offsets[trial], first.status,
                          second.status);
      note(outcome);
      if (!(first.status inside {8'h40, 8'h80}) || !(second.status inside {8'h40, 8'h80}))
        fail($sformatf("MUTE writes after rst_n: %s, expected reset (40) or done (80)", outcome));
      if (first.status == 8'h80 && second.status == 8'h40)
        fail($sformatf("reset status after a done one: %s", outcome));
      if (first.status == 8'h40 && second.status == 8'h40)
        both_reset++;
      if (first.status == 8'h40 && second.status == 8'h80)
        first_served++;

      wait_rpt_ready();
      check_register(REG_MUTE);
      check_mute_pending(models[0].mute != 0);
      request_frame(index);
      wait_samples(LATENCY_SYM + 6);
      check_mute_pending(0);
    end
    if (both_reset == 0 || first_served == 0)
      fail($sformatf("the sweep did not reach both cases: %0d with two reset answers, %0d with the second served",
                     both_reset, first_served));
    write_register(REG_MUTE, 16'h0000);
    mute_frame();
    wait_samples(20);
  endtask
