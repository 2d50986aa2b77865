  // channel reports

  function automatic logic [31:0] report_word(int row, int index, bit last, int err_i, int err_q);
    return {2'(row), 9'(index), last, 10'(err_i), 10'(err_q)};
  endfunction

  // random reports for the rows in row_mask
  task automatic send_reports(int count, logic [3:0] row_mask, bit with_last, int error_limit = 511);
    int row;
    for (int r = 0; r < count; r++) begin
      do
        row = $urandom_range(3);
      while (!row_mask[row]);
      report_queue.push_back(report_word(row, $urandom_range(511), with_last && r == count - 1,
                                         int'($urandom_range(2 * error_limit)) - error_limit,
                                         int'($urandom_range(2 * error_limit)) - error_limit));
    end
    wait_reports_taken();
  endtask

  task automatic send_report(logic [31:0] word);
    report_queue.push_back(word);
    wait_reports_taken();
  endtask

  // capture window

  task automatic arm_capture();
    logic [15:0] value;
    write_register(REG_CTRL, {13'b0, models[0].offset, models[0].update_enable, 1'b1});
    check_register(REG_CTRL);
    check_register(REG_STATUS, 16'h0100);
  endtask

  task automatic open_window(output int start);
    arm_capture();
    if (models[0].window != WINDOW_WAIT)
      fail("capture request not accepted by the model");
    request_frame(start);
    if (models[0].window_start != start)
      fail($sformatf("window started at %0d, frame at %0d", models[0].window_start, start));
  endtask

  task automatic wait_window_closed();
    int waited;
    waited = 0;
    while (models[0].window != WINDOW_CLOSED || sym_index < models[0].window_closed_index + LATENCY_SYM + 6) begin
      @(sym_tick);
      waited++;
      if (waited > 4000) begin
        fail("the model's window never closed");
        finish_bench();
      end
    end
    wait_status(ST_WINDOW_HELD, 1);
    check_register(REG_STATUS, 16'h77f0);
  endtask

  // Word 511 of an output capture holds y(511), which first stands in the lane output register
  // on edge E+24, E being the common edge that takes sample 511. No output capture can be closed
  // at a clk_upd edge up to E+24, so every report taken by then must be dropped, although the
  // input captures have closed before it.
  task automatic reports_before_close(int start);
    longint last_sample_edge;
    while (sym_index < start + WINDOW - 4)
      @(sym_tick);
    // sample start + 507 was driven now and is taken four edges later
    last_sample_edge = dsp_edge + 4 + 4 * 4;

    early_reports = 0;
    last_early_edge = -1;
    drop_deadline = last_sample_edge + 24;
    for (int r = 0; r < 16; r++)
      report_queue.push_back(report_word($urandom_range(3), $urandom_range(511), 0,
                                         int'($urandom_range(600)) - 300, int'($urandom_range(600)) - 300));
    while (dsp_edge < drop_deadline)
      @(upd_tick);
    report_queue.delete();
    drop_deadline = -1;
    if (early_reports > 0)
      note($sformatf("%0d reports taken from E-16 to E+24 of sample %0d, the last on E+%0d", early_reports,
                     start + WINDOW - 1, last_early_edge - last_sample_edge));

    wait_window_closed();
    check_register(REG_DROPS);
    if (early_reports == 0 || last_early_edge < last_sample_edge + 22)
      fail("no report was taken on E+22 or E+24 of the last sample");
  endtask

  // no frame is sent before the engine has armed the swap, so the model knows which frame takes it
  task automatic complete_update(output int swap_index);
    wait_status(ST_SWAP, 1, 1000);
    request_frame(swap_index);
    if (models[0].last_swap_index != swap_index)
      fail($sformatf("model swapped at %0d, frame at %0d", models[0].last_swap_index, swap_index));
    wait_rpt_ready();
    check_register(REG_UPDATES);
    check_register(REG_STATUS, 16'h7ff0);
  endtask

  // one window, its reports and the update that follows
  task automatic run_update(int report_count, logic [3:0] row_mask = 4'hf, int close_delay = 0);
    int start;
    int swap_index;
    open_window(start);
    wait_window_closed();
    if (close_delay > 0)
      wait_samples(close_delay);
    send_reports(report_count, row_mask, 1);
    complete_update(swap_index);
  endtask

  // master taps over the ring
  task automatic check_master_taps(logic [3:0] row_mask = 4'hf);
    for (int k = 0; k < 4; k++) begin
      if (!row_mask[k])
        continue;
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < TAPS; t++) begin
          write_register(REG_TAP_SEL, 16'({k[1:0], s[1:0], t[1:0]}));
          check_register(REG_TAP_I);
          check_register(REG_TAP_Q);
        end
      end
    end
  endtask

  // identity taps from the first frame after initialization
  task automatic start_up();
    int index;
    wait_rpt_ready();
    while (models[0].engine == ENGINE_RESET)
      @(upd_tick);
    wait_samples(2);
    request_frame(index);
  endtask
