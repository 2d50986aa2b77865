  // tap fetches among reports offered on every clk_upd edge

  // Edges are counted from the first clk_upd edge after the clk_ring edge that takes byte 3
  // of the TAP_SEL write, which lands on edge 2, 3 or 4.
  localparam int FETCH_LANDING_LAST = 4;

  // With no window the engine may return to idle on the landing edge, take one more report
  // on the next edge and drop it on the one after. The fetch then starts 3 edges after the
  // landing and ends 4 edges later, on edge 4 + 7 at the latest.
  localparam int FETCH_LAST_EDGE_DROPPED = 11;

  // With a closed window the report in progress may end on the landing edge, one more is
  // taken on the next edge and processed for 144 edges, and the fetch starts on the edge
  // after that. It ends 150 edges after the landing, on edge 4 + 150 at the latest.
  localparam int FETCH_LAST_EDGE_CLOSED = 154;

  // rpt_ready low after a report
  localparam int REPORT_LOW_DROPPED = 1;
  localparam int REPORT_LOW_CLOSED = 144;

  bit      fetch_flood = 0;
  bit      fetch_flooding = 0;
  int      fetch_reports_taken = 0;
  realtime fetch_edge_time[$];
  bit      fetch_ready[$];
  bit      fetch_taken[$];
  realtime fetch_ring_time = 0.0;

  always @(posedge clk_ring) fetch_ring_time = $realtime;

  function automatic logic [31:0] fetch_report();
    return report_word($urandom_range(3), $urandom_range(511), 0, int'($urandom_range(600)) - 300,
                       int'($urandom_range(600)) - 300);
  endfunction

  // reports on every clk_upd edge, and the port edge by edge
  task automatic fetch_flood_run();
    fetch_flooding = 1;
    fetch_reports_taken = 0;
    fetch_edge_time.delete();
    fetch_ready.delete();
    fetch_taken.delete();
    report_queue.push_back(fetch_report());
    @(upd_tick);
    while (fetch_flood) begin
      if (rpt_valid !== 1'b1)
        fail("bench: the report flood left rpt_valid low");
      while (report_queue.size() < 2)
        report_queue.push_back(fetch_report());
      @(upd_tick);
      fetch_edge_time.push_back(mute_edge_time);
      fetch_ready.push_back(ready_before_edge);
      fetch_taken.push_back(last_taken_upd == upd_index - 1);
      if (last_taken_upd == upd_index - 1)
        fetch_reports_taken++;
    end
    fetch_flooding = 0;
  endtask

  task automatic fetch_flood_start();
    fetch_flood = 1;
    fork
      fetch_flood_run();
    join_none
    wait (fetch_flooding);
  endtask

  task automatic fetch_flood_stop();
    fetch_flood = 0;
    wait (!fetch_flooding);
  endtask

  function automatic int fetch_edge_after(realtime moment);
    foreach (fetch_edge_time[i])
      if (fetch_edge_time[i] > moment)
        return i;
    return -1;
  endfunction

  // Where clk_ring keeps nearly the same phase to clk_upd for many cycles, as in the 200 MHz
  // grade, byte 3 can meet reports taken on every second edge in one parity only, so the
  // reports are moved by one edge to reach the other.
  task automatic fetch_flood_shift();
    fetch_flood_stop();
    wait_reports_taken();
    wait_upd(1);
    fetch_flood_start();
  endtask

  // Waits for a report taken on some edge u for which a clk_ring edge falls in the clk_upd
  // cycle that ends on edge u + offset - 2, and sends the write so that byte 3 is taken on
  // that clk_ring edge. The write then lands on edge u + offset when the register file
  // takes it on the third edge after byte 3, and one edge either way otherwise.
  task automatic fetch_send_aimed(ring_frame record, int offset, output realtime report_time, output bit aimed);
    realtime upd_period;
    realtime ring_period;
    realtime aim;
    realtime candidate;
    int taken;

    upd_period = 2.0 * period_ns;
    ring_period = 2.0 * RING_HALF_PERIOD;
    wait (ring_queue.size() == 0);
    aim = 0.0;
    taken = 0;
    for (int waited = 0; aim == 0.0 && taken < 16; waited++) begin
      if (waited > 4000) begin
        fail("no report taken that a TAP_SEL write could be aimed at");
        finish_bench();
      end
      @(upd_tick);
      if (last_taken_upd != upd_index - 1)
        continue;
      taken++;
      candidate = fetch_ring_time;
      while (candidate <= mute_edge_time + (offset - 3) * upd_period)
        candidate += ring_period;
      if (candidate > mute_edge_time + (offset - 2) * upd_period || candidate - 4.0 * ring_period < $realtime + 1.0)
        continue;
      aim = candidate;
      report_time = mute_edge_time;
    end
    aimed = aim != 0.0;
    if (!aimed)
      return;

    // the header is driven on the falling edge after this rising one and taken on the next
    while ($realtime < aim - 4.0 * ring_period - 1.0)
      @(posedge clk_ring);
    ring_send(record, ring_gap);
    ring_wait(record);
    if (record.byte3_time < aim - 0.01 || record.byte3_time > aim + 0.01)
      fail($sformatf("bench: byte 3 of TAP_SEL taken at %0.3f ns, aimed at %0.3f ns", record.byte3_time, aim));
  endtask

  // The fetch shows as the one stretch of rpt_ready low that is longer than a report's own,
  // and ends on its last edge, when rpt_ready rises again.
  function automatic void fetch_judge_port(ring_frame record, int index, realtime report_time, int last_edge,
                                           int report_low, string where);
    int first;
    int run_start;
    int stretches;
    int end_index;
    int low_edges;
    int taken_late;
    int taken_all;
    int fetch_end;

    // stretches from the report aimed at
    first = fetch_edge_after(record.byte3_time);
    stretches = 0;
    end_index = -1;
    low_edges = 0;
    run_start = -1;
    for (int i = fetch_edge_after(report_time - 1.0); i <= first + last_edge; i++) begin
      if (!fetch_ready[i]) begin
        if (run_start < 0)
          run_start = i;
      end else if (run_start >= 0) begin
        if (i - run_start > report_low) begin
          stretches++;
          if (end_index < 0) begin
            end_index = i - 1;
            low_edges = i - run_start;
          end
        end
        run_start = -1;
      end
    end

    if (stretches == 0) begin
      taken_late = 0;
      for (int i = first + FETCH_LANDING_LAST; i <= first + last_edge; i++)
        taken_late += fetch_taken[i];
      fail($sformatf("%s: TAP_SEL %02h not fetched by clk_upd edge %0d after byte 3, %0d reports taken from edge %0d",
                     where, index, last_edge, taken_late, FETCH_LANDING_LAST + 1));
      return;
    end
    if (stretches > 1)
      fail($sformatf("%s: %0d stretches of rpt_ready low longer than a report's %0d edges around one TAP_SEL write",
                     where, stretches, report_low));
    fetch_end = end_index - first + 1;
    if (fetch_end < 1) begin
      fail($sformatf("%s: rpt_ready low for %0d edges before byte 3 of the TAP_SEL %02h write", where, low_edges,
                     index));
      return;
    end

    // reports taken before the fetch
    taken_late = 0;
    taken_all = 0;
    for (int i = first; i <= end_index; i++) begin
      taken_all += fetch_taken[i];
      if (i >= first + FETCH_LANDING_LAST)
        taken_late += fetch_taken[i];
    end
    if (taken_late > 1)
      fail($sformatf("%s: %0d reports taken from clk_upd edge %0d after byte 3 to the fetch's end, expected 1 at most",
                     where, taken_late, FETCH_LANDING_LAST + 1));
    note($sformatf("%s: TAP_SEL %02h fetched by clk_upd edge %0d after byte 3 (bound %0d), rpt_ready low for %0d edges",
                   where, index, fetch_end, last_edge, low_edges));
    note($sformatf("%s: reports taken up to the end of the fetch, %0d from edge 1 and %0d from edge %0d", where,
                   taken_all, taken_late, FETCH_LANDING_LAST + 1));
  endfunction

  task automatic fetch_among_reports(int index, int offset, int last_edge, int report_low, string where);
    ring_frame record;
    realtime report_time;
    int k;
    int s;
    int t;
    int first;
    bit aimed;
    logic [15:0] status;

    // a tap that changes TAP_I or TAP_Q
    k = (index >> 4) & 3;
    s = (index >> 2) & 3;
    t = index & 3;
    if (((models[0].master_i[k][s][t] & 'hffff) == models[0].tap_i) &&
        ((models[0].master_q[k][s][t] & 'hffff) == models[0].tap_q))
      fail($sformatf("bench: tap %02h is already in TAP_I and TAP_Q, so its fetch would not show", index));

    // write
    record = new_frame(0, 1, 0, REG_TAP_SEL, 16'(index));
    fetch_send_aimed(record, offset, report_time, aimed);
    for (int shift = 0; shift < 2 && !aimed; shift++) begin
      fetch_flood_shift();
      fetch_send_aimed(record, offset, report_time, aimed);
    end
    if (!aimed) begin
      fail($sformatf("bench: no clk_ring edge found for byte 3 of TAP_SEL %02h", index));
      return;
    end
    if (judge_status(record, REG_TAP_SEL) != 1) begin
      fail($sformatf("%s: TAP_SEL write answered %02h, expected done", where, record.status));
      return;
    end
    foreach (models[c])
      models[c].write_register(REG_TAP_SEL, 16'(index));

    // port up to the edge after the bound
    first = fetch_edge_after(record.byte3_time);
    while (first < 0 || fetch_ready.size() <= first + last_edge) begin
      @(upd_tick);
      first = fetch_edge_after(record.byte3_time);
    end
    note($sformatf("%s: TAP_SEL %02h aimed at clk_upd edge u + %0d, edge 1 after byte 3 is u + %0d", where, index,
                   offset, first - fetch_edge_after(report_time - 1.0)));
    fetch_judge_port(record, index, report_time, last_edge, report_low, where);

    // registers while the reports go on
    read_register(REG_STATUS, status, 16'h5700);
    if (status[ST_FETCH] !== 1'b0)
      fail($sformatf("%s: STATUS %04h, tap fetch still pending after clk_upd edge %0d after byte 3", where, status,
                     last_edge));
    note($sformatf("%s: TAP_I %04h and TAP_Q %04h expected", where, models[0].tap_i, models[0].tap_q));
    check_register(REG_TAP_I);
    check_register(REG_TAP_Q);
  endtask

  task automatic test_fetch();
    int closed_taps[5] = '{6'h14, 6'h1e, 6'h00, 6'h39, 6'h2a};
    int start;
    int swap_index;
    int drops_before;

    amplitude = '{1000, 1000, 1000, 1000};
    phase_step = '{40, -25, 15, -60};
    start_up();

    // no window, landing on the odd edge u + 25 as the engine returns to idle, and on the
    // even edge u + 26 as it takes a report
    fetch_flood_start();
    fetch_among_reports(6'h28, 25, FETCH_LAST_EDGE_DROPPED, REPORT_LOW_DROPPED, "no window");
    fetch_among_reports(6'h0d, 26, FETCH_LAST_EDGE_DROPPED, REPORT_LOW_DROPPED, "no window");
    fetch_flood_stop();
    wait_reports_taken();
    wait_upd(4);
    note($sformatf("DROPS expected at %0d after the reports around the fetches", models[0].drops));
    check_register(REG_DROPS);
    check_register(REG_STATUS);

    // taps away from identity
    write_register(REG_STEP, 16'h0014);
    run_update(16);

    // closed window, landing on the edges around the end of a report
    open_window(start);
    wait_window_closed();
    drops_before = models[0].drops;
    fetch_flood_start();
    foreach (closed_taps[n])
      fetch_among_reports(closed_taps[n], REPORT_LOW_CLOSED - 2 + n, FETCH_LAST_EDGE_CLOSED, REPORT_LOW_CLOSED,
                          "closed window");
    check_register(REG_DROPS);
    fetch_flood_stop();
    if (models[0].drops != drops_before)
      fail("bench: the model dropped a report of the closed window");

    // the last report and the update
    send_report(report_word($urandom_range(3), $urandom_range(511), 1, int'($urandom_range(600)) - 300,
                            int'($urandom_range(600)) - 300));
    complete_update(swap_index);
    check_register(REG_DROPS);
    wait_samples(20);
  endtask
