  // CTRL writes on their way to OFFSET

  class offset_write;
    ring_frame  record;
    bit         value;
    realtime    byte9_time = 0.0;
    logic [7:0] status = '0;
    bit         answered = 0;
    int         edges = 0;
    bit         resolved = 1;
    bit         cut = 0;
    int         old_edge = 0;
    int         new_edge = 0;
    bit         judged = 0;
    prc_model   parents[$];
    prc_model   twins[$];
    prc_model   fresh_parents[$];
    prc_model   fresh_twins[$];
    int         fresh_edge = 0;
  endclass

  localparam int OFFSET_NONE = 0;
  localparam int OFFSET_MADE = 1;
  localparam int OFFSET_EITHER = 2;

  offset_write offset_flight[$];
  offset_write offset_switches[$];
  int          offset_left_open = 0;
  int          offset_judged = 0;
  int          offset_unjudged = 0;

  // A frame answered with done raises its request on the clk_ring edge that takes byte 3.
  // The register file writes OFFSET on the third clk_upd edge after that, or one edge
  // either way through the synchronizer, so the new format first leaves on the second or
  // third clk_sym edge after byte 3.
  localparam int OFFSET_FIRST_EDGE = 2;
  localparam int OFFSET_LAST_EDGE = 3;

  function automatic string format_name(bit offset_binary);
    if (offset_binary)
      return "offset binary";
    return "two's complement";
  endfunction

  // every frame sent is seen here, and writes of CTRL for this node are followed
  function automatic void offset_track(ring_frame record);
    offset_write entry;
    if (!record.bytes[0][7] || record.bytes[0][6:4] != 3'd0 || !record.bytes[0][3] || record.bytes[0][2] ||
        record.bytes[1] != 8'(REG_CTRL))
      return;
    entry = new();
    entry.record = record;
    entry.value = record.bytes[3][CTRL_OFFSET];
    offset_flight.push_back(entry);
  endfunction

  // a write that rst_n meets on its way keeps the wide window
  always @(negedge rst_n)
    foreach (offset_flight[i])
      offset_flight[i].cut = 1;

  always @(posedge clk_ring) begin
    offset_write entry;
    entry = null;
    if (ring_driven.frame >= 0 && ring_driven.position == 9) begin
      foreach (offset_flight[i])
        if (offset_flight[i].record.id == ring_driven.frame)
          entry = offset_flight[i];
    end
    if (entry != null) begin
      entry.byte9_time = $realtime;
      #1.0;
      entry.status = ring_out;
      entry.answered = 1;
    end
  end

  function automatic bit offset_alive(prc_model candidate);
    foreach (models[c])
      if (models[c] == candidate)
        return 1;
    return 0;
  endfunction

  function automatic void offset_drop(prc_model candidate);
    for (int c = models.size() - 1; c >= 0; c--)
      if (models[c] == candidate)
        models.delete(c);
  endfunction

  // whether the register file can have taken the write, as far as the ring shows it
  function automatic int offset_access(offset_write entry);
    if (!entry.record.own_at_byte3)
      return OFFSET_NONE;
    if (entry.answered) begin
      if (entry.status[7:4] == 4'b1000)
        return OFFSET_MADE;
      if (entry.status[7:4] == 4'b0000)
        return OFFSET_EITHER;
      return OFFSET_NONE;
    end
    return OFFSET_EITHER;
  endfunction

  // The last time at which the write can reach OFFSET. A frame answered late, or cut by
  // rst_ring_n after byte 3, is given four clk_ring cycles past byte 9.
  function automatic realtime offset_close_time(offset_write entry);
    if (entry.answered && entry.status[7:4] == 4'b1000)
      return entry.byte9_time;
    if (entry.answered)
      return entry.byte9_time + 8.0 * RING_HALF_PERIOD;
    return entry.record.byte3_time + 20.0 * RING_HALF_PERIOD;
  endfunction

  // the format that the outputs showed on the edge of the last fork, once the candidates
  // that did not match it are gone
  function automatic void offset_observe(offset_write entry);
    bit parent_alive;
    bit twin_alive;
    if (entry.fresh_twins.size() == 0)
      return;
    parent_alive = 0;
    twin_alive = 0;
    foreach (entry.fresh_parents[i])
      if (offset_alive(entry.fresh_parents[i]))
        parent_alive = 1;
    foreach (entry.fresh_twins[i])
      if (offset_alive(entry.fresh_twins[i]))
        twin_alive = 1;
    if (parent_alive && !twin_alive)
      entry.old_edge = entry.fresh_edge;
    if (twin_alive && !parent_alive && entry.new_edge == 0)
      entry.new_edge = entry.fresh_edge;
    entry.fresh_parents.delete();
    entry.fresh_twins.delete();
  endfunction

  // A write answered with done must switch on the second or third edge after byte 3. The
  // edges between the last one seen in the old format and the first one seen in the new
  // must meet that window, and the verdict stands once either bound is seen to be broken
  // or the switch is seen inside the window.
  function automatic void offset_judge(offset_write entry);
    if (entry.cut)
      return;
    if (entry.new_edge != 0 && entry.new_edge < OFFSET_FIRST_EDGE) begin
      entry.judged = 1;
      fail($sformatf("OFFSET %b applied on clk_sym edge %0d after byte 3, expected edge %0d or %0d", entry.value,
                     entry.new_edge, OFFSET_FIRST_EDGE, OFFSET_LAST_EDGE));
    end else if (entry.old_edge >= OFFSET_LAST_EDGE) begin
      entry.judged = 1;
      fail($sformatf("OFFSET %b not applied on clk_sym edge %0d after byte 3, expected edge %0d or %0d", entry.value,
                     entry.old_edge, OFFSET_FIRST_EDGE, OFFSET_LAST_EDGE));
    end else if (entry.new_edge != 0 && entry.new_edge <= OFFSET_LAST_EDGE &&
                 entry.old_edge >= OFFSET_FIRST_EDGE - 1) begin
      entry.judged = 1;
    end
    if (entry.judged)
      offset_judged++;
    else
      offset_unjudged++;
  endfunction

  function automatic void offset_finish(offset_write entry, int access);
    bit changed;
    changed = entry.parents.size() > 0;
    foreach (entry.twins[i]) begin
      bit twin_alive;
      bit parent_alive;
      twin_alive = offset_alive(entry.twins[i]);
      parent_alive = offset_alive(entry.parents[i]);
      if (access == OFFSET_NONE && twin_alive && !parent_alive)
        fail($sformatf("CTRL write answered %02h changed the output format", entry.status));
      if (access == OFFSET_MADE && twin_alive && parent_alive)
        entry.resolved = 0;
      if (access != OFFSET_EITHER && twin_alive && parent_alive)
        offset_drop(entry.twins[i]);
    end
    if (access == OFFSET_EITHER) begin
      offset_left_open++;
      if (entry.answered)
        note($sformatf("CTRL write answered %02h left OFFSET open, %0d candidates", entry.status, models.size()));
      else
        note($sformatf("CTRL write cut after byte 3 left OFFSET open, %0d candidates", models.size()));
      return;
    end
    if (access != OFFSET_MADE)
      return;
    foreach (models[c])
      if (models[c].offset != entry.value)
        changed = 1;
    if (!changed)
      return;
    offset_judge(entry);

    // the write is made by now, so the candidates still in the old format switch on this edge
    foreach (models[c])
      models[c].offset = entry.value;
    offset_switches.push_back(entry);
  endfunction

  // Settles the writes in flight at a clk_sym edge. Between byte 3 and the edge after byte 9
  // of a write, every candidate in the old format is forked on each edge whose output shows
  // the format, so that the edge of the switch is known. Whether it lies in the window of a
  // frame answered with done is judged once the answer is known.
  function automatic void offset_settle(int due);
    offset_write entry;
    int access;
    int count;
    if (offset_flight.size() > 0)
      offset_observe(offset_flight[0]);
    while (offset_flight.size() > 0) begin
      entry = offset_flight[0];
      if (entry.record.byte3_time == 0.0 || mute_edge_time <= entry.record.byte3_time) begin
        if (!(entry.record.done && entry.record.byte3_time == 0.0))
          return;
        void'(offset_flight.pop_front());
        continue;
      end
      access = offset_access(entry);
      if (access == OFFSET_NONE && (entry.answered || entry.record.done || !entry.record.own_at_byte3)) begin
        offset_finish(entry, access);
        void'(offset_flight.pop_front());
        continue;
      end
      entry.edges++;
      if ((entry.answered || entry.record.done) && mute_edge_time > offset_close_time(entry)) begin
        offset_finish(entry, access);
        void'(offset_flight.pop_front());
        continue;
      end
      break;
    end
    if (offset_flight.size() == 0)
      return;

    count = models.size();
    for (int c = 0; c < count; c++) begin
      prc_model twin;
      bit forked;
      bit shown;
      if (models[c].offset == entry.value)
        continue;
      shown = 0;
      foreach (models[c].pending_outputs[i])
        if (models[c].pending_outputs[i].index == due)
          shown = models[c].pending_outputs[i].valid || models[c].applied != 0;
      if (!shown)
        continue;
      forked = 0;
      foreach (entry.parents[i])
        if (entry.parents[i] == models[c] && offset_alive(entry.twins[i]))
          forked = 1;
      if (forked)
        continue;
      twin = models[c].copy();
      twin.offset = entry.value;
      models.push_back(twin);
      entry.parents.push_back(models[c]);
      entry.twins.push_back(twin);
      entry.fresh_parents.push_back(models[c]);
      entry.fresh_twins.push_back(twin);
      entry.fresh_edge = entry.edges;
    end
    if (models.size() > 16)
      fail($sformatf("%0d candidates open at an OFFSET write", models.size()));
  endfunction

  // register writes

  task automatic write_offset(bit value);
    write_register(REG_CTRL, {13'b0, value, models[0].update_enable, 1'b0});
  endtask

  // a CTRL write whose answer bytes are judged, with the models written as the ring does
  task automatic write_control(logic [15:0] data);
    logic [15:0] rdata;
    int made;
    register_access(REG_CTRL, 1, data, rdata, made);
    if (made != 1) begin
      fail($sformatf("CTRL write of %04h not answered with done", data));
      return;
    end
    registers_judged++;
    if (rdata !== 16'h0000)
      fail($sformatf("CTRL write of %04h answered %04h in bytes 10 and 11, expected 0000", data, rdata));
    foreach (models[c])
      models[c].write_register(REG_CTRL, data);
  endtask

  function automatic bit control_agrees(logic [15:0] value);
    foreach (models[c])
      if ((value & 16'h0007) === (models[c].read_register(REG_CTRL) & 16'h0007))
        return 1;
    return 0;
  endfunction

  // a frame that this node answers with done, and whose bytes 10 and 11 hold the expected data
  function automatic void check_control_frame(ring_frame record, string where);
    logic [15:0] rdata;
    rdata = {record.rdata_hi, record.rdata_lo};
    if (record.dropped || record.status !== 8'h80) begin
      fail($sformatf("%s: CTRL access answered %02h, expected done", where, record.status));
      return;
    end
    registers_judged++;
    if (record.bytes[0][3] && rdata !== 16'h0000)
      fail($sformatf("%s: CTRL write answered %04h in bytes 10 and 11", where, rdata));
    if (!record.bytes[0][3] && !control_agrees(rdata))
      fail($sformatf("%s: CTRL read %04h, expected %04h", where, rdata, models[0].read_register(REG_CTRL) & 16'h0007));
  endfunction

  // OFFSET written in traffic

  int offset_edge_count[OFFSET_LAST_EDGE + 1];

  task automatic offset_switch(bit value);
    int count;
    offset_write entry;
    count = offset_switches.size();
    write_offset(value);
    check_register(REG_CTRL);
    if (offset_switches.size() != count + 1) begin
      fail($sformatf("CTRL write of OFFSET %b was not seen to switch the outputs", value));
      return;
    end
    entry = offset_switches[$];
    if (!entry.resolved)
      fail($sformatf("no output told the edge on which OFFSET %b applied", value));
    if (!entry.judged)
      fail($sformatf("OFFSET %b switch not judged: old format last seen on edge %0d, new first on edge %0d", value,
                     entry.old_edge, entry.new_edge));
    else if (entry.new_edge >= OFFSET_FIRST_EDGE && entry.new_edge <= OFFSET_LAST_EDGE)
      offset_edge_count[entry.new_edge]++;
  endtask

  // With every stream muted the eight words are the zero code of their format, so the
  // switch is judged at the pins alone.
  task automatic offset_watch(bit value);
    ring_frame record;
    logic [13:0] old_code;
    logic [13:0] new_code;
    realtime byte9_time;
    realtime switch_time;
    realtime last_old_time;
    int edges;
    int switch_edge;
    int last_old_edge;
    bit watching;

    old_code = value ? 14'h0000 : 14'h2000;
    new_code = value ? 14'h2000 : 14'h0000;
    switch_time = 0.0;
    last_old_time = 0.0;
    edges = 0;
    switch_edge = 0;
    last_old_edge = 0;
    watching = 1;
    record = new_frame(0, 1, 0, REG_CTRL, {13'b0, value, models[0].update_enable, 1'b0});
    ring_send(record, ring_gap);
    fork
      begin
        ring_wait(record);
        wait_samples(3);
        watching = 0;
      end
      begin
        while (watching) begin
          logic [13:0] word;
          @(sym_tick);
          if (record.byte3_time != 0.0 && mute_edge_time > record.byte3_time)
            edges++;
          word = out_i[13:0];
          for (int k = 0; k < 4; k++) begin
            if (out_i[14 * k +: 14] !== word || out_q[14 * k +: 14] !== word)
              fail($sformatf("muted words %h %h %h %h, %h %h %h %h apart on one edge", out_i[13:0], out_i[27:14],
                             out_i[41:28], out_i[55:42], out_q[13:0], out_q[27:14], out_q[41:28], out_q[55:42]));
          end
          if (word === new_code) begin
            if (switch_time == 0.0) begin
              switch_time = mute_edge_time;
              switch_edge = edges;
            end
          end else if (word === old_code) begin
            last_old_time = mute_edge_time;
            last_old_edge = edges;
            if (switch_time != 0.0)
              fail($sformatf("muted words back to %h after the switch to %h", old_code, new_code));
          end else begin
            fail($sformatf("muted word %h, expected %h or %h", word, old_code, new_code));
          end
        end
      end
    join

    if (judge_status(record, REG_CTRL) != 1 || {record.rdata_hi, record.rdata_lo} !== 16'h0000)
      fail($sformatf("CTRL write answered %02h %02h%02h", record.status, record.rdata_hi, record.rdata_lo));
    else
      foreach (models[c])
        models[c].write_register(REG_CTRL, {record.bytes[2], record.bytes[3]});
    byte9_time = record.byte3_time + 12.0 * RING_HALF_PERIOD;
    if (switch_time == 0.0)
      fail($sformatf("muted words never switched to %h", new_code));
    else if (switch_time <= record.byte3_time || last_old_time > byte9_time)
      fail($sformatf("muted words switched to %h at %0.3f ns, byte 3 taken at %0.3f ns and byte 9 left at %0.3f ns",
                     new_code, switch_time, record.byte3_time, byte9_time));
    else if (switch_edge < OFFSET_FIRST_EDGE || switch_edge > OFFSET_LAST_EDGE || last_old_edge != switch_edge - 1)
      fail($sformatf("muted words %h up to clk_sym edge %0d after byte 3 and %h from edge %0d, expected edge %0d or %0d",
                     old_code, last_old_edge, new_code, switch_edge, OFFSET_FIRST_EDGE, OFFSET_LAST_EDGE));
    else
      note($sformatf("muted words switched to %h on clk_sym edge %0d after byte 3", new_code, switch_edge));
  endtask

  task automatic test_offset_sweep();
    int count;
    int on_second;
    int on_third;

    count = offset_switches.size();
    on_second = offset_edge_count[OFFSET_FIRST_EDGE];
    on_third = offset_edge_count[OFFSET_LAST_EDGE];
    gap_percent = 0;
    gap_frames = 0;
    traffic = 1;

    // switches at scattered points, with ring gaps that move byte 3 against clk_sym
    for (int n = 0; n < 16; n++) begin
      ring_gap = n % 6;
      wait_samples($urandom_range(1, 11));
      offset_switch(!models[0].offset);
    end
    ring_gap = 4;
    on_second = offset_edge_count[OFFSET_FIRST_EDGE] - on_second;
    on_third = offset_edge_count[OFFSET_LAST_EDGE] - on_third;
    $display("offset sweep: %0d switches, %0d on clk_sym edge %0d after byte 3 and %0d on edge %0d",
             offset_switches.size() - count, on_second, OFFSET_FIRST_EDGE, on_third, OFFSET_LAST_EDGE);

    // byte 3 must have fallen in both halves of a clk_sym cycle
    if (on_second == 0 || on_third == 0)
      fail("the sweep did not reach both switch edges");

    // every stream muted
    write_register(REG_MUTE, 16'h000f);
    mute_frame();
    for (int n = 0; n < 6; n++) begin
      wait_samples($urandom_range(1, 7));
      offset_watch(!models[0].offset);
    end
    write_register(REG_MUTE, 16'h0000);
    mute_frame();
    wait_samples(10);
  endtask

  // mute in offset binary

  task automatic test_offset_mute();
    logic [3:0] settings[8] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hf, 4'h5, 4'ha, 4'h0};
    int idle_words;
    int valid_words;

    idle_words = 0;
    valid_words = 0;
    write_offset(1);
    gap_percent = 15;
    gap_frames = 1;
    foreach (settings[n]) begin
      wait_samples($urandom_range(3, 17));
      write_register(REG_MUTE, {12'h000, settings[n]});
      check_register(REG_MUTE, 16'h000f);
      mute_frame();
      if (n == 5)
        full_scale = 1;
      for (int tick = 0; tick < 16; tick++) begin
        @(sym_tick);
        for (int k = 0; k < 4; k++) begin
          if (!settings[n][k])
            continue;
          if (out_i[14 * k +: 14] !== 14'h2000 || out_q[14 * k +: 14] !== 14'h2000)
            fail($sformatf("muted stream %0d in offset binary: out %h %h, expected 2000", k, out_i[14 * k +: 14],
                           out_q[14 * k +: 14]));
          else if (out_valid === 1'b1)
            valid_words += 2;
          else
            idle_words += 2;
        end
      end

      // a switch back and forth with streams muted
      if (n == 4 || n == 6) begin
        offset_switch(0);
        wait_samples(6);
        offset_switch(1);
      end
    end
    full_scale = 0;
    gap_percent = 0;
    gap_frames = 0;
    note($sformatf("muted words judged at 2000: %0d valid, %0d with out_valid low", valid_words, idle_words));
    if (valid_words == 0 || idle_words == 0)
      fail("muted words not judged both with out_valid high and low");
    wait_samples(10);
  endtask

  // read-back beside ARM and UPDATE_EN, and the answer bytes of CTRL writes

  task automatic test_offset_registers();
    logic [15:0] values[7] = '{16'h0004, 16'h0006, 16'hfffe, 16'h0000, 16'h0004, 16'h0006, 16'h0002};
    int start;
    int swap_index;

    foreach (values[n]) begin
      wait_samples($urandom_range(2, 9));
      write_control(values[n]);
      check_register(REG_CTRL);
    end

    // a capture request that also sets OFFSET opens a window
    write_register(REG_STEP, 16'h0013);
    write_control(16'h0007);
    check_register(REG_CTRL);
    check_register(REG_STATUS, 16'h0100);
    if (models[0].window != WINDOW_WAIT)
      fail("capture request not accepted by the model");
    request_frame(start);
    if (models[0].window_start != start)
      fail($sformatf("window started at %0d, frame at %0d", models[0].window_start, start));
    wait_window_closed();

    // a request while the window is held stays pending, and the same write clears OFFSET
    // and UPDATE_EN, which holds every row
    write_control(16'h0001);
    check_register(REG_CTRL);
    check_register(REG_STATUS, 16'h0700);
    send_reports(12, 4'hf, 1);
    complete_update(swap_index);
    check_register(REG_CTRL);
    check_master_taps(4'b0011);

    // the pending request opens the next window, updated with UPDATE_EN and OFFSET set again
    write_control(16'h0006);
    request_frame(start);
    if (models[0].window_start != start)
      fail("pending request did not start a window at the next frame");
    wait_window_closed();
    send_reports(12, 4'hf, 1);
    complete_update(swap_index);
    check_register(REG_CTRL);
    check_master_taps(4'b1100);
    write_control(16'h0002);
    check_register(REG_CTRL);
    wait_samples(10);
  endtask

  // rst_n alone leaves OFFSET, and the first frame served after it writes OFFSET

  task automatic test_offset_reset_dsp();
    int index;
    int judged;
    int first_served;
    int second_served;
    int offsets[6] = '{-200, 0, 240, 360, 480, 600};

    write_offset(1);
    wait_samples(40);
    judged = reset_words_judged;
    assert_datapath_reset();
    note("rst_n asserted in offset binary");
    #(700.0);
    release_datapath_reset();
    if (reset_words_judged == judged)
      fail("no output word judged during rst_n");
    wait_rpt_ready();
    check_register(REG_CTRL);
    request_frame(index);
    wait_samples(20);

    // two CTRL writes of the inverted OFFSET, with the release at offsets from the first header
    first_served = 0;
    second_served = 0;
    foreach (offsets[trial]) begin
      ring_frame first;
      ring_frame second;
      bit value;
      string outcome;

      value = !models[0].offset;
      ring_idle(2);
      assert_datapath_reset();
      #(300.0 + 5.9 * trial);
      first = new_frame(0, 1, 0, REG_CTRL, {13'b0, value, 2'b00});
      second = new_frame(0, 1, 0, REG_CTRL, {13'b0, value, 2'b10});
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
        fail($sformatf("CTRL writes after rst_n: %s, expected reset (40) or done (80)", outcome));
      if (first.status == 8'h80 && second.status == 8'h40)
        fail($sformatf("reset status after a done one: %s", outcome));
      if ({first.rdata_hi, first.rdata_lo, second.rdata_hi, second.rdata_lo} !== 32'h0)
        fail($sformatf("CTRL writes after rst_n answered %02h%02h and %02h%02h in bytes 10 and 11", first.rdata_hi,
                       first.rdata_lo, second.rdata_hi, second.rdata_lo));
      if (first.status == 8'h80) begin
        first_served++;
        foreach (models[c])
          models[c].write_register(REG_CTRL, {13'b0, value, 2'b00});
      end
      if (second.status == 8'h80) begin
        if (first.status == 8'h40)
          second_served++;
        foreach (models[c])
          models[c].write_register(REG_CTRL, {13'b0, value, 2'b10});
      end
      wait_rpt_ready();
      check_register(REG_CTRL);
      request_frame(index);
      wait_samples(LATENCY_SYM + 6);
    end
    if (first_served == 0 || second_served == 0)
      fail($sformatf("the sweep did not reach both cases: %0d with the first write served, %0d with the second",
                     first_served, second_served));
    write_offset(0);
    wait_samples(20);
  endtask

  // rst_ring_n alone in traffic leaves OFFSET, and the first frame taken after it is served

  task automatic test_offset_reset_ring();
    int open_before;

    open_before = offset_left_open;
    write_offset(1);
    wait_samples(20);

    for (int i = 0; i < 6; i++) begin
      ring_frame record;

      // some resets cut a CTRL write after its byte 3
      ring_idle(1);
      if (i % 3 == 1) begin
        record = new_frame(0, 1, 0, REG_CTRL, {13'b0, !models[0].offset, models[0].update_enable, 1'b0});
        ring_send(record, 0);
        wait_ring_sampled(record, 3);
        #(7.0 + i * 11.0);
      end
      assert_ring_reset();
      repeat (12 + i % 3) @(posedge clk_ring);
      #(3.0 + i * 4.0);
      release_ring_reset();

      // header on the third clk_ring edge after release, a read or a write of CTRL
      repeat (2) @(posedge clk_ring);
      if (i % 2 == 0) begin
        record = new_frame(0, 0, 0, REG_CTRL, 16'h0000);
        ring_send(record, 6);
        ring_wait(record);
        check_control_frame(record, "first read after rst_ring_n");
      end else begin
        record = new_frame(0, 1, 0, REG_CTRL, {13'b0, !models[0].offset, models[0].update_enable, 1'b0});
        ring_send(record, 6);
        ring_wait(record);
        check_control_frame(record, "first write after rst_ring_n");
        foreach (models[c])
          models[c].write_register(REG_CTRL, {record.bytes[2], record.bytes[3]});
      end
      wait_samples(12);
      check_register(REG_CTRL);
      if (models.size() != 1)
        fail($sformatf("%0d candidates left after a ring reset", models.size()));
      if (!models[0].offset)
        write_offset(1);
      wait_samples(10);
    end
    if (offset_left_open != open_before + 2)
      fail($sformatf("%0d CTRL writes cut after byte 3, expected 2", offset_left_open - open_before));
  endtask

  // both resets, in either order, clear OFFSET; apart, they leave it

  task automatic assert_both_resets(bit ring_first, real spacing);
    if (ring_first) begin
      assert_ring_reset();
      #(spacing);
      assert_datapath_reset(1);
    end else begin
      assert_datapath_reset();
      #(spacing);
      assert_ring_reset();
      models[0].reset_datapath(1);
    end
  endtask

  // frames in a row, with rst_n released after the first header, up to the first served
  task automatic offset_frames_at_release(bit write, real delay);
    ring_frame records[4];
    string kind;
    bit served;
    kind = "read";
    if (write)
      kind = "write";
    for (int n = 0; n < 4; n++) begin
      records[n] = new_frame(0, write, 0, REG_CTRL, {13'b0, 1'b1, 2'b10});
      ring_send(records[n], 4);
    end
    wait_ring_sampled(records[0], 0);
    #(delay);
    release_datapath_reset();
    ring_wait(records[3]);
    served = 0;
    for (int n = 0; n < 4; n++) begin
      if (records[n].status == 8'h40 && !served)
        continue;
      if (!served) begin
        check_control_frame(records[n], {"first ", kind, " after both resets"});
        note($sformatf("first CTRL %s after both resets served in frame %0d", kind, n));
      end
      served = 1;
      if (records[n].status != 8'h80)
        fail($sformatf("CTRL frame %0d after both resets answered %02h after a served one", n, records[n].status));
      else if (write)
        foreach (models[c])
          models[c].write_register(REG_CTRL, {13'b0, 1'b1, 2'b10});
    end
    if (!served)
      fail("no CTRL frame served after both resets");
  endtask

  task automatic test_offset_reset_both();
    int index;

    for (int trial = 0; trial < 5; trial++) begin
      ring_frame record;

      if (!models[0].offset)
        write_offset(1);
      wait_samples(20);
      ring_idle(2);
      if (trial == 4) begin
        // rst_ring_n ends well before rst_n starts
        assert_ring_reset();
        repeat (14) @(posedge clk_ring);
        release_ring_reset();
        #(300.0);
        assert_datapath_reset();
        #(500.0);
        release_datapath_reset();
        wait_rpt_ready();
        check_register(REG_CTRL);
        request_frame(index);
        wait_samples(20);
        continue;
      end

      assert_both_resets(trial % 2, 150.0 + 40.0 * trial);
      #(500.0);
      if (trial == 0 || trial == 3) begin
        // rst_ring_n ends first, so the first frame served follows the release of rst_n
        release_ring_reset();
        #(200.0);
        offset_frames_at_release(trial == 0, trial == 0 ? 150.0 : 30.0);
      end else begin
        // rst_n ends first, so the first frame served is the one on the third clk_ring edge
        release_datapath_reset();
        #(600.0);
        ring_idle(1);
        release_ring_reset();
        repeat (2) @(posedge clk_ring);
        if (trial == 1) begin
          record = new_frame(0, 0, 0, REG_CTRL, 16'h0000);
          ring_send(record, 6);
          ring_wait(record);
          check_control_frame(record, "first read after both resets");
        end else begin
          record = new_frame(0, 1, 0, REG_CTRL, {13'b0, 1'b1, 2'b10});
          ring_send(record, 6);
          ring_wait(record);
          check_control_frame(record, "first write after both resets");
          foreach (models[c])
            models[c].write_register(REG_CTRL, {13'b0, 1'b1, 2'b10});
        end
      end
      wait_rpt_ready();
      check_register(REG_CTRL);
      request_frame(index);
      wait_samples(20);
    end
    write_offset(0);
    wait_samples(10);
  endtask

  // every OFFSET case in one run, for runs over several seeds

  task automatic test_offset();
    amplitude = '{1800, 1800, 1800, 1800};
    phase_step = '{23, -31, 47, -9};
    start_up();
    wait_samples(20);
    test_offset_registers();
    test_offset_sweep();
    test_offset_mute();
    test_offset_reset_ring();
    test_offset_reset_both();
    test_offset_reset_dsp();
  endtask

  final
    if (offset_judged + offset_unjudged > 0)
      $display("OFFSET switches judged against clk_sym edges %0d to %0d: %0d, not told by the outputs: %0d",
               OFFSET_FIRST_EDGE, OFFSET_LAST_EDGE, offset_judged, offset_unjudged);
