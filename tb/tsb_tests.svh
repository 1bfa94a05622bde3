  // COMMON STEPS
  int mark_value [LANES];
  int deskew_value [LANES];
  int deskew_edge = 0;
  int release_cycle = 0;
  int rx_release [LANES];           // rx cycle of the last release of each link

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_until(int c);
    while (cycle < c)
      @(negedge core_clk);
  endtask

  task automatic wait_word(int w);
    while (now_word() < w)
      @(negedge core_clk);
  endtask

  function automatic logic [31:0] thresh_word(int value, bit sense);
    return {15'b0, sense, 4'b0, 12'(value)};
  endfunction

  task automatic set_threshold(int t, int value, bit sense);
    write(TARGET_TOP, TOP_THRESH0 + t, thresh_word(value, sense));
  endtask

  task automatic set_engines(int arm_a, int fire_a, bit sense_a, int arm_b, int fire_b, bit sense_b);
    set_threshold(0, arm_a, sense_a);
    set_threshold(1, fire_a, sense_a);
    set_threshold(2, arm_b, sense_b);
    set_threshold(3, fire_b, sense_b);
  endtask

  task automatic set_ctrl(bit enable, int mode);
    write(TARGET_TOP, TOP_CTRL, {29'b0, 2'(mode), enable});
  endtask

  task automatic set_holdoff(int words);
    write(TARGET_TOP, TOP_HOLDOFF, 32'(words));
  endtask

  task automatic load_stamp(longint value);
    write(TARGET_TOP, TOP_TS_LO, value[31:0]);
    write(TARGET_TOP, TOP_TS_HI, value[63:32]);
  endtask

  task automatic check_read(int target, int index, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(target, index, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: target %0d index 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, target, index, data, value, mask));
  endtask

  // Assert the chosen resets together for length cycles of their clocks. A
  // read given by first_index is presented before the core reset ends, so
  // that it is taken at the first edge that cmd_ready allows.
  int first_id = 0;

  task automatic pulse_resets(bit core, bit [3:0] rx, int length, bit noise, int first_target, int first_index);
    int r;
    @(negedge core_clk);
    if (core) begin
      checker_frozen = 1;
      core_rst_n = 1'b0;
      core_in_reset = 1;
      reset_from = cycle;
    end
    foreach (rx_rst_n[k])
      if (rx[k])
        rx_rst_n[k] = 1'b0;
    r = cycle;
    #(period_ps * 12);
    if (core) begin
      end_epoch(r, noise);
      reset_config();
      reads_accepted -= pending_reads.size();
      pending_reads.delete();
      expected_q.delete();
      received_q.delete();
      received_cycle_q.delete();
      checker_frozen = 0;
    end
    #(period_ps * (length - 12));
    if (core) begin
      if (noise) begin
        command_noise = 0;
        ready_noise = 0;
      end
      command_q.delete();
      gap_left = 0;
      if (first_index >= 0)
        first_id = push_read(first_target, first_index);
      core_rst_n = 1'b1;
    end
    foreach (rx_rst_n[k])
      if (rx[k]) begin
        rx_rst_n[k] = 1'b1;
        rx_release[k] = rx_cycle[k];
      end
    if (core) begin
      release_cycle = cycle;
      @(negedge core_clk);
      core_in_reset = 0;
    end
  endtask

  task automatic wait_command_ready();
    int start = cycle;
    while (cmd_ready !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > 8) begin
        fail("cmd_ready did not rise within 8 cycles of the reset release");
        return;
      end
    end
  endtask

  // Slips and phase from the line skews, written to every lane.
  task automatic write_slips();
    bit same = 1;
    for (int k = 1; k < LANES; k++)
      for (int l = 0; l < LINES; l++)
        if (src.skew[k][l] != src.skew[0][l])
          same = 0;
    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      int target = same ? TARGET_ALL : k + 1;
      src.rule(k, slip, phase);
      for (int l = 0; l < LINES; l++)
        if (slip[l] != 0)
          write(target, LANE_SLIP0 + l, slip[l]);
      if (phase != 0)
        write(target, LANE_PHASE, phase);
      if (same)
        break;
    end
  endtask

  // Wait until a mark sent from now on has reached every deskew line.
  task automatic wait_mark();
    int w = now_word() + 4;
    int mark = ((w + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
    for (int k = 0; k < LANES; k++)
      while (sent_word(k) < mark + 40)
        @(negedge core_clk);
  endtask

  function automatic real arrival(int k);
    return src.aligned_delay(k) + real'(rx_offset_ps[k]) / real'(period_ps);
  endfunction

  function automatic int mark_distance(int a, int b);
    int d = (a - b + 2 * MARK_PERIOD) % MARK_PERIOD;
    return d > MARK_PERIOD / 2 ? d - MARK_PERIOD : d;
  endfunction

  // Read the four marks and derive the deskew values as software does.
  task automatic read_marks();
    for (int k = 0; k < LANES; k++) begin
      logic [31:0] data;
      read_reg(k + 1, LANE_MARK, data);
      if (!data[8])
        fail($sformatf("lane %0d MARK 0x%03h has no mark seen", k, data));
      if (data[31:9] != 0 || data[7] != 0)
        fail($sformatf("lane %0d MARK 0x%08h has bits outside its fields", k, data));
      mark_value[k] = data[6:0];
    end
    for (int k = 1; k < LANES; k++) begin
      real expected = arrival(k) - arrival(0);
      int  measured = mark_distance(mark_value[k], mark_value[0]);
      if (real'(measured) > expected + 1.5 || real'(measured) < expected - 1.5)
        fail($sformatf("lane %0d mark %0d against lane 0 mark %0d: %0d cycles, the links give %0.2f",
                       k, mark_value[k], mark_value[0], measured, expected));
    end
    if (!deskew_from_marks(mark_value, deskew_value))
      fail($sformatf("marks %0d %0d %0d %0d are not within the deskew range",
                     mark_value[0], mark_value[1], mark_value[2], mark_value[3]));
    check_mark_phase();
  endtask

  task automatic write_deskew(int lanes_mask, int over);
    for (int k = 0; k < LANES; k++)
      if (lanes_mask[k]) begin
        int value = (deskew_value[k] == DESKEW_DEPTH && over != 0) ? over : deskew_value[k];
        write_reg(k + 1, LANE_DESKEW, value, deskew_edge);
      end
  endtask

  // Bring every lane out of hold after a core reset, with the given lane
  // corrections written first.
  task automatic bring_up(bit slips, bit corrections, int over);
    wait_command_ready();
    if (slips)
      write_slips();
    if (corrections)
      for (int k = 0; k < LANES; k++) begin
        write(k + 1, LANE_GAIN, 32'h4000 + 32'(k * 57) - 32'd80);
        write(k + 1, LANE_OFFSET, 32'(13'(k * 9 - 14)));
      end
    wait_mark();
    read_marks();
    write_deskew(4'hF, over);
    close_span(held_spans, 0, deskew_edge + 1);
    close_span(loose_spans, 0, deskew_edge + 64);
  endtask

  task automatic start(bit slips, bit corrections);
    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    bring_up(slips, corrections, 0);
  endtask

  // Wait until every trigger so far has been checked on smp_data and every
  // record has arrived.
  task automatic end_run();
    int last = cycle;
    wait_until(last + PRETRIG + 12);
    for (int i = 0; i < 400 && expected_q.size() > 0 && received_q.size() == 0; i++)
      @(negedge core_clk);
    reconcile();
    foreach (expected_q[i])
      if (expected_q[i].may_drop)
        dropped++;
      else
        fail($sformatf("no record for the trigger in cycle %0d", expected_q[i].x));
    expected_q.delete();
    if (received_q.size() > 0)
      fail($sformatf("%0d trigger records without a trigger, first %s", received_q.size(),
                     format_record(received_q[0])));
    if (pending_reads.size() > 0 || command_q.size() > 0)
      fail("commands or reads still outstanding at the end");
    if (reads_accepted != responses)
      fail($sformatf("%0d reads accepted and %0d responses", reads_accepted, responses));
    if (checked_to < last)
      fail("the trigger check did not reach the end of the run");
  endtask

  // Every lane running and aligned, with no sticky fault. RESTART is left
  // out, since the resets at the start reach the receive sides too.
  // A read of TS_LO and then TS_HI gives the count at the time of the first
  // read, whatever the count does in between.
  task automatic check_stamp_pair(int gap);
    logic [31:0] low, high;
    longint      earlier, later, value;
    int          id_low = push_read(TARGET_TOP, TOP_TS_LO);
    int          id_high;
    wait_read(id_low, low);
    wait_cycles(gap);
    id_high = push_read(TARGET_TOP, TOP_TS_HI);
    wait_read(id_high, high);
    if (!cfg.stamp_at(accepted_edge[id_low], earlier) || !cfg.stamp_at(read_edge[id_low], later))
      fail("time stamp read before any load");
    value = {high, low};
    if (value < earlier || value > later)
      fail($sformatf("TS_LO and TS_HI read 0x%016h, the count was 0x%016h to 0x%016h", value, earlier, later));
  endtask

  task automatic check_lanes_clean(string when);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'hBE, 32'h10, when);
  endtask

  task automatic clear_lane_faults();
    for (int k = 0; k < LANES; k++)
      write(k + 1, LANE_STATUS, 32'h4E);
  endtask

  task automatic require(int count, int least, string what);
    if (count < least)
      fail($sformatf("stimulus gave %0d of %s, at least %0d needed", count, what, least));
  endtask

  task automatic report_triggers();
    $display("TRIGGERS %0d checked, %0d records matched, %0d dropped, %0d responses, %0d valid words",
             triggers_seen, records_matched, dropped, responses, valid_words);
  endtask

  // LONG HOLDOFFS
  task automatic next_trigger(int after, int limit, output int x);
    x = trigger_after(after);
    while (x < 0 && cycle <= after + limit) begin
      @(negedge core_clk);
      x = trigger_after(after);
    end
    if (x < 0)
      fail($sformatf("no trigger within %0d cycles after cycle %0d", limit, after));
  endtask

  // Triggers are disabled while HOLDOFF changes, so that the first trigger
  // after the enable is the first with the new value. A write accepted at
  // edge t can act on the trigger of cycle t and acts on every trigger from
  // cycle t+24.
  task automatic start_holdoff(logic [31:0] h, int mode, output int x);
    int edge_index;
    write_reg(TARGET_TOP, TOP_CTRL, {29'b0, 2'(mode), 1'b0}, edge_index);
    wait_until(edge_index + 24);
    write_reg(TARGET_TOP, TOP_HOLDOFF, h, edge_index);
    wait_until(edge_index + 24);
    write_reg(TARGET_TOP, TOP_CTRL, {29'b0, 2'(mode), 1'b1}, edge_index);
    next_trigger(edge_index - 1, 400, x);
  endtask

  // Link k restarts, so that every word is invalid until its DESKEW is
  // written again.
  task automatic restart_link(int k);
    int loose = open_span(loose_spans, cycle);
    int hold;
    hold_words.push_back('{from: now_word() + 6, to: NEVER});
    hold = hold_words.size() - 1;
    pulse_resets(0, 4'(1 << k), 32, 0, 0, -1);
    wait_cycles(16);
    check_read(TARGET_TOP, TOP_STATUS, 32'h0F, 32'h0F & ~(32'h1 << k), "lane valid bits after a link restart");
    // a mark that meets the restart is lost
    wait_cycles(40);
    wait_mark();
    read_marks();
    write_deskew(4'hF, 0);
    hold_words[hold].to = deskew_edge;
    close_span(loose_spans, loose, deskew_edge + 64);
    wait_cycles(40);
    check_read(k + 1, LANE_STATUS, 32'h76, 32'h50, "STATUS after DESKEW");
    write(k + 1, LANE_STATUS, 32'h40);
  endtask

  // The trigger in cycle x0 holds off h words. Every word of the stimulus
  // has a candidate, so the next trigger must come in cycle x0 + h + 1 and
  // the model must find the candidate of cycle x0 + h blocked. Link k
  // restarts inside the holdoff, and HOLDOFF is then written with the value
  // for later triggers.
  task automatic hold_off(int x0, int h, int k, logic [31:0] later, output int x1);
    candidate_expected[x0 + h] = CANDIDATE_BLOCKED;
    candidate_expected[x0 + h + 1] = CANDIDATE_FIRED;
    if (watchdog < x0 + h + 14000)
      watchdog = x0 + h + 14000;
    wait_until(x0 + 200);
    restart_link(k);
    set_holdoff(later);
    next_trigger(x0, h + 200, x1);
    if (x1 != x0 + h + 1)
      fail($sformatf("the holdoff of %0d words from the trigger in cycle %0d ended in cycle %0d, expected %0d",
                     h, x0, x1, x0 + h + 1));
    note($sformatf("holdoff of %0d words from cycle %0d to %0d", h, x0, x1));
  endtask

  // Run after end_run, once the model has seen every word.
  task automatic check_candidates();
    foreach (candidate_expected[x])
      if (!candidate_seen.exists(x) || candidate_seen[x] != candidate_expected[x])
        fail($sformatf("the model gives %s for the word of cycle %0d, the test expects %s",
                       candidate_seen.exists(x) ? candidate_seen[x].name() : "no check",
                       x, candidate_expected[x].name()));
  endtask

  // LINK PRESETS
  task automatic links_same_skew();
    for (int k = 0; k < LANES; k++)
      for (int l = 0; l < LINES; l++)
        src.skew[k][l] = (l * 3 + 1) % 6;
  endtask

  task automatic links_delays(int d0, int d1, int d2, int d3);
    src.delay[0] = d0;
    src.delay[1] = d1;
    src.delay[2] = d2;
    src.delay[3] = d3;
  endtask

  task automatic links_phases(int p0, int p1, int p2, int p3);
    set_link_phase(0, p0);
    set_link_phase(1, p1);
    set_link_phase(2, p2);
    set_link_phase(3, p3);
    check_link_phases();
  endtask

  // One process for each test keeps each compiled body small.
  bit test_started = 0;
  bit test_finished = 0;
  bit test_known = 0;

  `define TSB_TEST(name, body) \
    initial begin \
      wait (test_started); \
      if (test_name == name) begin \
        test_known = 1; \
        body; \
        report_triggers(); \
        test_finished = 1; \
      end \
    end

  `TSB_TEST("workload", test_workload())
  `TSB_TEST("training", test_training())
  `TSB_TEST("deskew", test_deskew())
  `TSB_TEST("modes", test_modes())
  `TSB_TEST("fraction", test_fraction())
  `TSB_TEST("timestamp", test_timestamp())
  `TSB_TEST("records", test_records())
  `TSB_TEST("rx_reset", begin test_rx_reset(); test_reset_sweep(); end)
  `TSB_TEST("reset_sweep", test_reset_sweep())
  `TSB_TEST("core_reset", test_core_reset())
  `TSB_TEST("phase", test_phase())
  `TSB_TEST("elastic", test_elastic())
  `TSB_TEST("search", test_search())

  task automatic run_test();
    test_started = 1;
    #1;
    if (!test_known) begin
      fail({"unknown test ", test_name});
      return;
    end
    wait (test_finished);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int w0;
    int enable_cycle;
    links_same_skew();
    links_delays(3, 0, 6, 2);
    links_phases(37, period_ps / 4, period_ps / 2, 3 * period_ps / 4 + 11);
    start(1, 1);
    clear_lane_faults();

    w0 = now_word() + 40;
    src.fill_sine(w0, w0 + 4000, 2048.0, 1500.0, 211.3, 60);
    for (int w = w0 + 300; w < w0 + 4000; w += 400)
      src.fill_sine(w, w + 120, 2100.0, 1900.0, 53.7, 30);
    set_engines(1400, 2700, 0, 2700, 1400, 1);
    set_holdoff(24);
    load_stamp(64'h0000_0123_4567_0000);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    command_gap = 2;
    set_ctrl(1, 2);
    enable_cycle = cycle;
    measure_from = cycle + SMP_LATENCY + 80;
    measure_to = measure_from + 2000;

    while (cycle < enable_cycle + 2200) begin
      check_read(TARGET_TOP, TOP_STATUS, 32'h0000_002F, 32'h0000_000F, "top STATUS");
      check_stamp_pair(0);
      wait_cycles(60);
    end
    set_ctrl(0, 2);
    check_lanes_clean("lane STATUS after the workload");
    $display("FIGURE workload_from_ns %0d", enable_cycle * period_ps / 1000);
    $display("FIGURE workload_to_ns %0d", cycle * period_ps / 1000);
    end_run();
    if (measured == 0)
      fail("no words measured");
    else
      $display("FIGURE samples_per_cycle %0.2f", 16.0 * real'(measured_valid) / real'(measured));
    require(triggers_seen, 40, "triggers");
  endtask

  // TRAINING
  // Poll the lanes until trained. The read that first shows TRAINED must be
  // taken within 1,024 cycles of the TRAIN write.
  task automatic wait_trained(int train_edge, bit [3:0] lanes, bit [3:0] nolock);
    for (int k = 0; k < LANES; k++) begin
      logic [31:0] data = '0;
      int          id = 0;
      if (!lanes[k])
        continue;
      while (!data[ST_TRAINED] && cycle < train_edge + 1100) begin
        id = push_read(k + 1, LANE_STATUS);
        wait_read(id, data);
      end
      if (!data[ST_TRAINED] || accepted_edge[id] > train_edge + 1024 + 12)
        fail($sformatf("lane %0d not trained within 1,024 cycles of the TRAIN write", k));
      if (data[ST_NOLOCK] != nolock[k])
        fail($sformatf("lane %0d NOLOCK is %0d", k, data[ST_NOLOCK]));
    end
    note($sformatf("trained %0d cycles after the write", cycle - train_edge));
  endtask

  // All 96 counters, read back to back.
  task automatic check_error_counts(int expected [LANES][24]);
    int          ids [LANES][24];
    logic [31:0] data;
    foreach (ids[k, l])
      ids[k][l] = push_read(k + 1, LANE_ERRCNT0 + l);
    foreach (ids[k, l]) begin
      wait_read(ids[k][l], data);
      if (data !== 32'(expected[k][l]))
        fail($sformatf("lane %0d ERRCNT%0d reads %0d, %0d errors were sent", k, l, data, expected[k][l]));
    end
  endtask

  task automatic test_training();
    int train_edge;
    int w_data;
    int inject [LANES][24];
    int first_ui;

    for (int k = 0; k < LANES; k++)
      for (int l = 0; l < LINES; l++)
        src.skew[k][l] = (l * 5 + k * 3 + (l / 7) * k) % 8;
    src.skew[1][FRAME_LINE] = 7;
    src.skew[2][FRAME_LINE] = 0;
    links_delays(1, 0, 3, 2);
    links_phases(0, 150, 300, 450);
    for (int k = 0; k < LANES; k++)
      src.set_training(k, 0, WORDS, 1);
    src.stuck[3] = 25'(1) << 9;

    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    wait_command_ready();
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    write(3, LANE_SLIP0 + 3, 32'h5);
    check_read(2, LANE_CTRL, 32'h1, 32'h1, "TRAIN while searching");

    wait_trained(train_edge, 4'hF, 4'h8);
    check_read(1, LANE_CTRL, 32'h3, 32'h0, "TRAIN after the search");

    // only the sticky bits clear on a write of 1
    write(4, LANE_STATUS, 32'hB1);
    check_read(4, LANE_STATUS, 32'hA1, 32'hA1, "TRAINED, HOLD and NOLOCK after a write of 1");

    // every slip and the phase against the rule
    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      src.rule(k, slip, phase);
      if (k == 3)
        slip[9] = 0;
      regs.trained(k, slip, phase, k == 3);
      for (int l = 0; l < LINES; l++)
        check_read(k + 1, LANE_SLIP0 + l, 32'hFFFF_FFFF, slip[l], "SLIP");
      check_read(k + 1, LANE_PHASE, 32'hFFFF_FFFF, phase, "PHASE");
    end

    // error counters in check mode
    src.stuck[3] = '0;
    begin
      int slip [LINES];
      int phase;
      src.rule(3, slip, phase);
      write(4, LANE_SLIP0 + 9, slip[9]);
    end
    write(TARGET_ALL, LANE_CTRL, 32'h2);
    wait_cycles(40);
    for (int l = 0; l < 24; l++)
      write(TARGET_ALL, LANE_ERRCNT0 + l, 32'h0);

    // Two rounds of errors, the second with the 8-bit complement of the
    // first count, so that every counter shows each of its low bits set and
    // clear. Errors come in runs of UIs, so most cycles count two.
    for (int round = 0; round < 2; round++) begin
      first_ui = 2 * (now_word() + 30);
      foreach (inject[k, l]) begin
        int count = (l * 23 + k * 61 + 7) % 256;
        if (round == 0)
          inject[k][l] = (l + 2 * k) % 9 == 0 ? 0 : count;
        else
          inject[k][l] = (l + k) % 7 == 3 ? 0 : 255 - count;
        for (int n = 0; n < inject[k][l]; n++)
          src.flip_bit(k, l, first_ui + l + n);
      end
      wait_word(first_ui / 2 + 180);
      check_error_counts(inject);
      if (round == 0)
        for (int l = 0; l < 24; l++)
          write(TARGET_ALL, LANE_ERRCNT0 + l, 32'h0);
    end
    write(4, LANE_ERRCNT0 + 22, 32'h0);
    check_read(4, LANE_ERRCNT0 + 22, 32'hFFFF_FFFF, 0, "ERRCNT after its write");
    check_read(4, LANE_ERRCNT0 + 9, 32'hFFFF_FFFF, inject[3][9], "ERRCNT of another line");

    // a second search clears the counters and TRAINED, and finds the same slips
    write_reg(1, LANE_CTRL, 32'h1, train_edge);
    check_read(1, LANE_STATUS, 32'h01, 32'h00, "TRAINED during a new search");
    check_read(1, LANE_ERRCNT0 + 23, 32'hFFFF_FFFF, 0, "ERRCNT after a TRAIN write");
    wait_trained(train_edge, 4'h1, 4'h0);
    for (int l = 0; l < LINES; l += 3)
      probe(1, LANE_SLIP0 + l);
    write(TARGET_ALL, LANE_CTRL, 32'h0);

    // sample data through the trained slips
    w_data = now_word() + 10;
    for (int k = 0; k < LANES; k++)
      src.set_training(k, w_data, WORDS, 0);
    src.fill_sine(w_data, WORDS, 2048.0, 1800.0, 77.1, 200);
    wait_mark();
    read_marks();
    write_deskew(4'hF, 0);
    close_span(held_spans, 0, deskew_edge + 1);
    close_span(loose_spans, 0, deskew_edge + 64);
    set_engines(1000, 2500, 0, 3000, 1500, 1);
    load_stamp(64'h0000_0000_1000_0000);
    set_ctrl(1, 2);

    // frame check: clear, then rewrite the alignment with its own values
    wait_cycles(100);
    for (int k = 0; k < LANES; k++)
      write(k + 1, LANE_STATUS, 32'h4E);
    wait_cycles(20);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h7E, 32'h10, "STATUS after clearing");
    for (int i = 0; i < 8; i++) begin
      int slip [LINES];
      int phase;
      int k = i % 4;
      int line = (i * 7 + 3) % LINES;
      src.rule(k, slip, phase);
      if (i >= 4)
        write(k + 1, LANE_PHASE, phase);
      else
        write(k + 1, LANE_SLIP0 + line, slip[line]);
      wait_cycles(19 + 31 * i);
    end
    wait_cycles(2 * MARK_PERIOD + 20);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h08, 32'h00, "FRAMEERR after SLIP and PHASE writes of the same values");

    // A missing mark on links 0 and 3 is flagged once. The mark after it is
    // in its place.
    begin
      int w = ((now_word() + 20 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
      src.dropped[w * 4 + 0] = 1;
      src.dropped[w * 4 + 3] = 1;
      wait_word(w + 30);
      for (int k = 0; k < LANES; k++)
        check_read(k + 1, LANE_STATUS, 32'h08, (k == 0 || k == 3) ? 32'h08 : 32'h00, "FRAMEERR after a missing mark");
      write(1, LANE_STATUS, 32'h08);
      write(4, LANE_STATUS, 32'h08);
      wait_word(w + MARK_PERIOD + 40);
      for (int k = 0; k < LANES; k++)
        check_read(k + 1, LANE_STATUS, 32'h08, 32'h00, "FRAMEERR after the mark that followed a missing one");

      // a mark in the wrong word on links 1 and 2, cleared after the next true mark
      w = w + 2 * MARK_PERIOD;
      src.flip_bit(1, FRAME_LINE, 2 * (w + 40));
      src.flip_bit(2, FRAME_LINE, 2 * (w + 40));
      wait_word(w + 70);
      for (int k = 0; k < LANES; k++)
        check_read(k + 1, LANE_STATUS, 32'h08, (k == 1 || k == 2) ? 32'h08 : 32'h00, "FRAMEERR after a mark in the wrong word");
      wait_word(w + MARK_PERIOD + 30);
      write(2, LANE_STATUS, 32'h08);
      write(3, LANE_STATUS, 32'h08);
      wait_word(w + 2 * MARK_PERIOD + 40);
      for (int k = 0; k < LANES; k++)
        check_read(k + 1, LANE_STATUS, 32'h08, 32'h00, "FRAMEERR two marks after a mark in the wrong word");
    end
    wait_cycles(200);
    set_ctrl(0, 2);
    check_error_saturation();
    mark_after_alignment();
    end_run();
    require(triggers_seen, 10, "triggers");
  endtask

  // DESKEW AND REORDER
  task automatic test_deskew();
    int w0;
    logic [7:0] maps [4] = '{8'hE4, 8'h1B, 8'h4E, 8'hA5};
    bit zero = 0, full = 0;
    int over;

    links_delays(40, 13, 0, 25);
    links_phases(100, 100, 100, 100);
    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    wait_command_ready();
    // corrections that saturate at both ends
    write(1, LANE_GAIN, 32'h2000);
    write(1, LANE_OFFSET, 32'(13'(-40)));
    write(2, LANE_GAIN, 32'h4123);
    write(2, LANE_OFFSET, 32'(13'(500)));
    write(3, LANE_GAIN, 32'h7000);
    write(3, LANE_OFFSET, 32'(13'(-1000)));
    write(4, LANE_GAIN, 32'h3F00);
    write(4, LANE_OFFSET, 32'(13'(-600)));
    wait_mark();
    read_marks();
    for (int k = 0; k < LANES; k++) begin
      if (deskew_value[k] == 0)
        zero = 1;
      if (deskew_value[k] == DESKEW_DEPTH)
        full = 1;
      for (int j = 0; j < LANES; j++)
        if (mark_distance(mark_value[k], mark_value[j]) != src.delay[k] - src.delay[j])
          fail($sformatf("lanes %0d and %0d: marks %0d and %0d for link delays %0d and %0d", k, j,
                         mark_value[k], mark_value[j], src.delay[k], src.delay[j]));
    end
    if (!zero || !full)
      fail($sformatf("deskew values %0d %0d %0d %0d do not reach 0 and %0d", deskew_value[0],
                     deskew_value[1], deskew_value[2], deskew_value[3], DESKEW_DEPTH));
    write_deskew(4'hF, 0);
    close_span(held_spans, 0, deskew_edge + 1);
    close_span(loose_spans, 0, deskew_edge + 64);

    set_engines(1200, 2800, 0, 2900, 1300, 1);
    load_stamp(64'h0000_0042_0000_0000);
    set_ctrl(1, 2);

    // The last map repeats two lanes, with the wiring left as it was.
    w0 = now_word() + 20;
    for (int i = 0; i < 4; i++) begin
      int gap = w0 + 260 * i;
      int loose;
      src.fill_random(gap, gap + 140, 0, 4095);
      src.fill_flat(gap + 140, gap + 260, 1500);
      if (i == 3)
        break;
      wait_word(gap + 180);
      loose = open_span(loose_spans, cycle - 4);
      write(TARGET_TOP, TOP_REORDER, {24'b0, maps[i + 1]});
      if (i < 2)
        src.set_wiring(now_word() + 10, maps[i + 1]);
      close_span(loose_spans, loose, cycle + 150);
    end
    wait_word(w0 + 940);
    // a value above the depth acts as the depth
    if (!$value$plusargs("deskew_over=%d", over))
      over = 63;
    begin
      int loose = open_span(loose_spans, cycle - 4);
      int full_lane = 0;
      for (int k = 0; k < LANES; k++)
        if (deskew_value[k] == DESKEW_DEPTH)
          full_lane = k;
      write_reg(full_lane + 1, LANE_DESKEW, over, deskew_edge);
      close_span(loose_spans, loose, deskew_edge + 64);
      check_read(full_lane + 1, LANE_DESKEW, 32'hFFFF_FFFF, over, "DESKEW above the depth");
    end
    src.fill_random(w0 + 1040, w0 + 1200, 0, 4095);
    wait_word(w0 + 1200);
    deskew_above_depth();
    epoch_cases();
    set_ctrl(0, 2);
    check_lanes_clean("lane STATUS at the end");
    end_run();
    require(triggers_seen, 20, "triggers");
  endtask

  // TRIGGER MODES
  task automatic test_modes();
    int w;
    int x, x_next;
    links_delays(2, 0, 1, 3);
    links_phases(0, 222, 444, 666);
    start(0, 1);
    load_stamp(64'h0000_0000_0000_1000);

    // A rising, B falling as a bystander, holdoff 0
    set_engines(1000, 2000, 0, 3000, 2500, 1);
    set_holdoff(0);
    w = now_word() + 30;
    src.fill_sine(w, w + 300, 2048.0, 1900.0, 45.7, 20);
    src.fill_flat(w + 300, w + 420, 2048);
    set_ctrl(1, 0);
    wait_word(w + 150);
    set_ctrl(0, 0);
    wait_word(w + 200);
    set_ctrl(1, 0);

    // B falling with a long holdoff
    wait_word(w + 360);
    set_engines(800, 2600, 0, 3200, 2200, 1);
    set_holdoff(150);
    set_ctrl(1, 1);
    w = w + 420;
    src.fill_sine(w, w + 300, 2048.0, 1950.0, 23.3, 10);
    src.fill_flat(w + 300, w + 420, 2048);

    // A or B with both engines rising, so that they fire together
    wait_word(w + 360);
    set_engines(1000, 2000, 0, 1500, 2000, 0);
    set_holdoff(2);
    set_ctrl(1, 2);
    w = w + 420;
    src.fill_sine(w, w + 260, 1700.0, 1200.0, 61.9, 120);
    src.fill_flat(w + 260, w + 380, 3000);

    // A then B
    wait_word(w + 320);
    set_engines(1000, 1800, 0, 1500, 2600, 0);
    set_holdoff(0);
    set_ctrl(1, 3);
    w = w + 380;
    for (int i = 0; i < 6; i++) begin
      int b = w + 12 * i;
      // B before A in one word, then B alone qualifies
      src.put_samples(b, 0, '{3000, 3000, 1200, 1200, 2700, 2700, 500, 500, 2000, 2000, 2000, 2000, 2000, 2000, 2000, 2000});
      src.put_samples(b + 1, 0, '{1200, 1200, 1200, 1200, 2800, 2800, 2800, 2800, 3000, 3000, 3000, 3000, 3000, 3000, 3000, 3000});
      // A and B at the same sample: no trigger, but that A qualifies the next B
      src.put_samples(b + 2, 0, '{500, 500, 500, 500, 500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500});
      src.put_samples(b + 3, 0, '{1400, 1400, 1400, 1400, 1400, 1400, 1400, 1400, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700});
      // A then B in one word, across the word boundary
      src.put_samples(b + 4, 0, '{500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 1900, 2000});
      src.put_samples(b + 5, 0, '{2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700, 2700});
      // an earlier A qualifies a B that fires together with A
      src.put_samples(b + 6, 0, '{500, 500, 2000, 2000, 500, 500, 500, 3000, 3000, 3000, 3000, 3000, 3000, 3000, 3000, 3000});
      src.fill_flat(b + 7, b + 12, 3000 - 150 * i);
    end
    src.fill_sine(w + 72, w + 300, 1800.0, 1700.0, 37.3, 100);
    src.fill_flat(w + 300, w + 420, 2048);

    // A falling, and a crossing at the last sample of a word
    wait_word(w + 360);
    set_engines(3000, 2000, 1, 1000, 2400, 0);
    set_ctrl(1, 0);
    w = w + 420;
    src.fill_sine(w, w + 200, 2048.0, 1900.0, 32.0, 0);
    src.put_samples(w + 200, 0, '{3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 1900});
    src.fill_flat(w + 201, w + 260, 1900);
    probe_levels(w + 260);

    // holdoffs of 65,535 and 65,536 words, each changed while it runs
    set_engines(1000, 2000, 0, 4095, 4095, 0);
    src.fill_square(now_word() + 10, WORDS, 500, 3500, 16, 8);
    start_holdoff(65535, 0, x);
    hold_off(x, 65535, 0, 65536, x);
    hold_off(x, 65536, 3, 0, x);
    next_trigger(x, 40, x_next);
    if (x_next != x + 1)
      fail($sformatf("trigger in cycle %0d after HOLDOFF 0, expected %0d", x_next, x + 1));

    set_ctrl(0, 0);
    check_lanes_clean("lane STATUS at the end");
    end_run();
    check_candidates();

    require(cover_mode[0], 5, "triggers in mode A");
    require(cover_mode[1], 2, "triggers in mode B");
    require(cover_mode[2], 5, "triggers in mode A or B");
    require(cover_mode[3], 5, "triggers in mode A then B");
    require(cover_position0, 1, "triggers at sample 0");
    require(cover_position15, 1, "triggers at sample 15");
    require(cover_both, 3, "triggers with both engines");
    require(cover_both_qualified, 3, "A then B triggers where A fires too");
    require(cover_blocked, 5, "candidates held off");
    require(cover_disabled, 1, "candidates with ENABLE clear");
    require(cover_same_not_qualified, 3, "A and B together without qualification");
    require(cover_b_before_a, 3, "B before A in one word");
    require(cover_sense[0][0], 3, "engine A rising");
    require(cover_sense[0][1], 3, "engine A falling");
    require(cover_sense[1][0], 3, "engine B rising");
    require(cover_sense[1][1], 2, "engine B falling");
  endtask

  // LEVEL COMPARES
  // Every sample position of every lane meets each threshold in both senses,
  // with the threshold's value and with its 12-bit complement, on it and
  // short of it by 2^b. A level shows in the sample at which the engine
  // under test fires, and MODE enables that engine alone.
  localparam int LEVEL_GAP = 80;      // words around each configuration change

  int level_q[$];

  function automatic int short_of(int value, bit sense, int delta);
    return sense ? value + delta : value - delta;
  endfunction

  // One word: lead up to the position, then the value, then trail.
  function automatic void push_probe(int position, int value, int lead, int trail);
    for (int i = 0; i < 16; i++)
      level_q.push_back(i < position ? lead : i == position ? value : trail);
  endfunction

  function automatic void push_level_probes(int arm, int fire, bit sense);
    int away = sense ? 4095 : 0;
    int beyond = sense ? 0 : 4095;

    // armed, short of the fire level
    push_probe(16, 0, away, away);
    for (int n = 0; n < 12; n++)
      for (int i = 0; i < 16; i++)
        level_q.push_back(short_of(fire, sense, 1 << ((i + n) % 12)));
    push_probe(16, 0, beyond, beyond);

    // armed, on the fire level
    push_probe(16, 0, away, away);
    for (int m = 0; m < 16; m++)
      push_probe(m, fire, away, beyond);
    push_probe(16, 0, beyond, beyond);

    // disarmed, short of the arm level, then far beyond
    for (int b = 0; b < 12; b++) begin
      for (int m = 0; m < 16; m++)
        push_probe(m, short_of(arm, sense, 1 << b), beyond, beyond);
      push_probe(16, 0, beyond, beyond);
    end

    // disarmed, on the arm level, each followed by one far beyond
    for (int i = 0; i < 32; i++)
      level_q.push_back(i % 2 == i / 16 ? beyond : arm);
    push_probe(16, 0, beyond, beyond);
  endfunction

  task automatic probe_levels(int w);
    logic [11:0] values [4] = '{12'h4B3, 12'h5A5, 12'hB2D, 12'hA5A};

    for (int p = 0; p < 4; p++) begin
      bit          invert = p == 1 || p == 3;
      bit          sense_a = p == 1 || p == 2;
      logic [11:0] v [4];
      foreach (v[t])
        v[t] = invert ? ~values[t] : values[t];

      // new thresholds, with the lane corrections back at unity first
      src.fill_flat(w, w + LEVEL_GAP, 2048);
      wait_word(w + 30);
      if (p == 0) begin
        write(TARGET_ALL, LANE_GAIN, 32'h4000);
        write(TARGET_ALL, LANE_OFFSET, 32'h0);
      end
      set_engines(v[0], v[1], sense_a, v[2], v[3], !sense_a);
      set_ctrl(1, 0);
      w = w + LEVEL_GAP;

      for (int engine = 0; engine < 2; engine++) begin
        bit sense = engine ? !sense_a : sense_a;
        level_q.delete();
        push_level_probes(v[2 * engine], v[2 * engine + 1], sense);
        src.put_samples(w, 0, level_q);
        w = w + level_q.size() / 16;
        if (engine == 0) begin
          src.fill_flat(w, w + LEVEL_GAP, sense_a ? 0 : 4095);
          wait_word(w + 30);
          set_ctrl(1, 1);
          w = w + LEVEL_GAP;
        end
      end
    end
    src.fill_flat(w, w + LEVEL_GAP, 2048);
    wait_word(w + LEVEL_GAP);
  endtask

  // INTERPOLATION
  task automatic test_fraction();
    int w;
    links_delays(0, 1, 0, 2);
    links_phases(300, 100, 500, 700);
    start(0, 0);
    load_stamp(64'h0000_0000_0000_2000);

    // the crossing lands on the threshold, rising and falling
    set_engines(1000, 2000, 0, 3000, 2000, 1);
    set_holdoff(0);
    set_ctrl(1, 2);
    w = now_word() + 30;
    for (int i = 0; i < 4; i++) begin
      int b = w + 10 * i;
      src.fill_flat(b, b + 1, 500);
      src.put_samples(b + 1, 0, '{500, 1990, 2000, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048});
      src.fill_flat(b + 2, b + 3, 3500);
      src.put_samples(b + 3, 0, '{3500, 2010, 2000, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048});
      src.fill_flat(b + 4, b + 5, 500);
      src.put_samples(b + 5, 0, '{500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 500, 1990});
      src.put_samples(b + 6, 0, '{2000, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048});
      src.fill_flat(b + 7, b + 10, 2048);
    end
    src.fill_sine(w + 40, w + 260, 2048.0, 1900.0, 29.7, 300);
    src.fill_flat(w + 260, w + 380, 2200);

    // s[i-1] on the threshold needs the arm level beyond the fire level
    wait_word(w + 320);
    set_engines(2100, 2000, 0, 0, 0, 1);
    w = w + 380;
    for (int i = 0; i < 3; i++) begin
      int b = w + 6 * i;
      src.fill_flat(b, b + 1, 2200);
      src.put_samples(b + 1, 0, '{2200, 2000, 2050, 2200, 2200, 2200, 2200, 2200, 2200, 2200, 2200, 2200, 2200, 2200, 2200, 2200});
      src.fill_flat(b + 2, b + 6, 2200);
    end
    src.fill_flat(w + 18, w + 140, 1800);
    wait_word(w + 80);
    set_engines(4095, 4095, 0, 1900, 2000, 1);
    w = w + 140;
    for (int i = 0; i < 3; i++) begin
      int b = w + 6 * i;
      src.fill_flat(b, b + 1, 1800);
      src.put_samples(b + 1, 0, '{1800, 2000, 1950, 1800, 1800, 1800, 1800, 1800, 1800, 1800, 1800, 1800, 1800, 1800, 1800, 1800});
      src.fill_flat(b + 2, b + 6, 1800);
    end

    // a threshold write while armed on a flat input, rising
    src.fill_flat(w + 18, w + 140, 3000);
    wait_word(w + 80);
    set_engines(1500, 3000, 0, 0, 0, 1);
    w = w + 140;
    src.fill_flat(w, w + 2, 1000);
    src.fill_flat(w + 2, w + 200, 2000);
    wait_word(w + 80);
    set_threshold(1, 1000, 0);
    wait_word(w + 140);
    set_threshold(1, 3000, 0);

    // and falling
    src.fill_flat(w + 200, w + 320, 3000);
    wait_word(w + 260);
    set_engines(4095, 4095, 0, 2500, 1000, 1);
    w = w + 320;
    src.fill_flat(w, w + 200, 2000);
    wait_word(w + 80);
    set_threshold(3, 3000, 1);
    wait_word(w + 140);
    set_threshold(3, 1000, 1);

    // general fractions
    src.fill_flat(w + 200, w + 320, 2048);
    wait_word(w + 260);
    set_engines(900, 2222, 0, 3100, 1777, 1);
    w = w + 320;
    src.fill_sine(w, w + 300, 2048.0, 1950.0, 41.3, 250);
    src.fill_flat(w + 300, w + 340, 2048);
    wait_word(w + 340);
    w = w + 340;
    refire_sweep(w);
    correction_sweep(w);
    set_ctrl(0, 2);
    check_frame_start(0);
    check_lanes_clean("lane STATUS at the end");
    end_run();

    require(cover_exact[0], 3, "rising crossings on the threshold");
    require(cover_exact[1], 3, "falling crossings on the threshold");
    require(cover_previous_on[0], 2, "rising crossings from the threshold");
    require(cover_previous_on[1], 2, "falling crossings from the threshold");
    require(cover_flat, 2, "divisors of 0 after a threshold write");
    require(cover_position0, 3, "crossings at sample 0");
    require(cover_general, 40, "general fractions");
  endtask

  // TIME STAMP
  task automatic test_timestamp();
    longint loads[$];
    logic [31:0] low, high;
    int x, x_next;

    links_delays(1, 1, 0, 0);
    links_phases(50, 250, 450, 650);
    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    wait_command_ready();
    read_reg(TARGET_TOP, TOP_TS_LO, low);
    read_reg(TARGET_TOP, TOP_TS_HI, high);
    if (high != 0 || low > 32'(cycle - release_cycle + 8))
      fail($sformatf("time stamp after the reset is 0x%08h_%08h, %0d cycles after the release",
                     high, low, cycle - release_cycle));
    bring_up(0, 0, 0);

    set_engines(1000, 2000, 0, 4095, 4095, 0);
    set_holdoff(0);
    load_stamp(64'h0000_0000_0000_0100);
    src.fill_square(now_word() + 10, WORDS, 500, 3500, 16, 8);
    for (int w = now_word() + 10; w < WORDS; w++)
      src.set_sample(w, 0, 2100 + (w % 13) * 100);
    set_ctrl(1, 0);
    wait_cycles(100);

    for (int s = 0; s < 4; s++)
      for (int v = 0; v < 2; v++)
        for (int lower = 0; lower < 2; lower++) begin
          longint value_load = 64'h1234_5678_9ABC_DEF0 + longint'(s * 4 + v * 2 + lower) * 64'h0001_0001_0001_0000;
          value_load[16*s +: 16] = v ? 16'hFFFF : 16'hFFFE;
          for (int j = 0; j < s; j++)
            value_load[16*j +: 16] = 16'hFFFF;
          if (lower && s > 0)
            value_load[15:0] = 16'hFFF8;
          if (lower && s == 0)
            continue;
          loads.push_back(value_load);
        end
    loads.push_back(64'hFFFF_FFFF_FFFF_FFF4);
    foreach (loads[i]) begin
      write(TARGET_TOP, TOP_TS_LO, loads[i][31:0]);
      wait_cycles(i % 3);
      write(TARGET_TOP, TOP_TS_HI, loads[i][63:32]);
      wait_cycles(24);
    end

    // the pair read returns one value, across a carry into the high word
    load_stamp(64'h0000_0001_FFFF_FFE0);
    wait_cycles(2);
    check_stamp_pair(40);
    wait_cycles(50);

    // a holdoff of 65,701 words (0x1_00A5), shortened to 2 for later triggers
    start_holdoff(65701, 0, x);
    hold_off(x, 65701, 1, 2, x);
    next_trigger(x, 40, x_next);
    if (x_next != x + 3)
      fail($sformatf("trigger in cycle %0d after HOLDOFF 2, expected %0d", x_next, x + 3));

    set_ctrl(0, 0);
    check_lanes_clean("lane STATUS at the end");
    end_run();
    check_candidates();
    require(triggers_seen, 300, "triggers");
  endtask

  // RECORD STREAM
  task automatic test_records();
    int w;
    int low_from, low_to;
    int loss;
    int first_after;
    logic [31:0] data;
    int status_id, id_id;
    int kept;

    links_delays(0, 2, 1, 0);
    links_phases(80, 380, 680, 180);
    start(0, 0);
    commands_behind_read();
    load_stamp(64'h0000_0007_0000_0000);
    set_engines(1000, 2000, 0, 4095, 4095, 0);
    set_holdoff(0);
    w = now_word() + 20;
    src.fill_square(w, w + 500, 500, 3500, 48, 24);
    src.fill_square(w + 500, w + 700, 500, 3500, 16, 8);
    src.fill_square(w + 700, w + 1100, 500, 3500, 32, 16);
    src.fill_square(w + 1100, w + 1160, 500, 3500, 16, 8);
    src.fill_flat(w + 1160, WORDS, 2048);
    set_ctrl(1, 0);

    // random ready with reads meeting the records
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    command_gap = 3;
    while (now_word() < w + 480) begin
      for (int i = 0; i < 8; i++)
        ready_script.push_back(i % 3 != 0);
      ready_script.push_back(1);
      ready_script.push_back(0);
      check_read(TARGET_TOP, TOP_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      check_read(1 + cycle % 4, LANE_GAIN, 32'hFFFF_FFFF, 32'h4000, "GAIN");
      check_read(TARGET_TOP, TOP_THRESH0 + 1, 32'hFFFF_FFFF, thresh_word(2000, 0), "THRESH1");
      write(TARGET_TOP, TOP_HOLDOFF, 32'h0);
      write(1 + $urandom % 4, LANE_THRESH0 + 2, thresh_word(4095, 0));
      wait_cycles($urandom % 8);
    end

    // one record a cycle with ready held high
    ready_mode = READY_HIGH;
    command_gap = 0;
    wait_word(w + 720);

    // a full queue with reads in it
    ready_mode = READY_LOW;
    low_from = cycle;
    loss = open_span(loss_spans, cycle);
    wait_cycles(150);
    status_id = push_read(TARGET_TOP, TOP_STATUS);
    id_id = push_read(TARGET_TOP, TOP_ID);
    wait_cycles(80);
    first_after = record_transfers.size();
    ready_mode = READY_HIGH;
    low_to = cycle;
    note($sformatf("record output held from cycle %0d to %0d", low_from, low_to));
    wait_read(status_id, data);
    if (data[5:4] != 2'b10 || data[3:0] != 4'hF)
      fail($sformatf("top STATUS 0x%08h with the queue full", data));
    wait_read(id_id, data);

    // the queue drains at one record a cycle against one trigger every two
    wait_cycles(200);
    close_span(loss_spans, loss, cycle);
    if (record_kinds.size() < first_after + 2 || record_kinds[first_after] != KIND_TRIGGER
        || record_kinds[first_after + 1] != KIND_RESPONSE)
      fail("the read response did not follow the held record when the output became free");

    // drain with ready random again
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_word(w + 1200);
    set_ctrl(0, 0);
    end_run();
    check_read(TARGET_TOP, TOP_LOST, 32'hFFFF_FFFF, dropped, "LOST");
    check_read(TARGET_TOP, TOP_STATUS, 32'h30, 32'h10, "top STATUS with the queue empty");
    write(TARGET_TOP, TOP_LOST, 32'h0);
    check_read(TARGET_TOP, TOP_LOST, 32'hFFFF_FFFF, 0, "LOST after its write");
    if (dropped == 0)
      fail("the full queue dropped no record");
    // records still to be sent when the output was held, up to the first drop
    kept = 0;
    foreach (matched_x[i]) begin
      if (matched_edge[i] > low_from && matched_x[i] < dropped_x[0])
        kept++;
      if (matched_x[i] > dropped_x[0] && matched_x[i] < dropped_x[$])
        fail($sformatf("the record of the trigger in cycle %0d was kept between dropped ones", matched_x[i]));
    end
    if (kept < QUEUE_DEPTH)
      fail($sformatf("only %0d records were kept before the first drop", kept));
    note($sformatf("full queue: %0d kept, %0d dropped", kept, dropped));
    lost_counts();
    end_run();
    first_record_after_reset();
    end_run();
    require(records_matched, 500, "records");
  endtask

  // RECEIVE-SIDE RESETS
  task automatic test_rx_reset();
    int w;
    int resets = 9;
    links_delays(2, 0, 4, 1);
    links_phases(0, 210, 430, 650);
    start(0, 0);
    load_stamp(64'h0000_0000_4000_0000);
    set_engines(1500, 2000, 0, 500, 100, 1);
    set_holdoff(0);
    w = now_word() + 10;
    src.fill_flat(w, w + 30, 1000);
    src.fill_random(w + 30, w + 130, 0, 4095);
    src.fill_flat(w + 130, WORDS, 1000);
    set_ctrl(1, 2);

    for (int i = 0; i < resets; i++) begin
      int k = i < 8 ? i % 4 : 1;
      int mark_word;
      int target;
      int n_assert;
      int w_step;
      int hold;
      int loose;
      int old_marks [LANES];
      int cmd_id;
      logic [31:0] status;
      int changed;

      // start the reset 80 cycles before a mark, in a chosen cycle of the buffer
      mark_word = ((now_word() + 110 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
      target = mark_word + src.delay[k] - 80;
      n_assert = target;
      while ((n_assert - rx_release[k]) % 8 != i % 8)
        n_assert++;
      w_step = n_assert - src.delay[k] + 8;
      src.fill_flat(w_step, WORDS, 2500);
      old_marks = mark_value;

      while (rx_cycle[k] < n_assert - 1)
        rx_edge(k, 0);
      rx_edge(k, 1);
      #(150);
      loose = open_span(loose_spans, cycle);
      hold_words.push_back('{from: w_step, to: NEVER});
      hold = hold_words.size() - 1;
      rx_rst_n[k] = 1'b0;
      if (i == 8)
        src.delay[k] = src.delay[k] + 1;
      repeat (32)
        rx_edge(k, 1);
      #(150);
      rx_rst_n[k] = 1'b1;
      rx_release[k] = rx_cycle[k];
      begin
        int released = cycle;
        cmd_id = push_read(k + 1, LANE_STATUS);
        wait_accepted(cmd_id);
        if (accepted_edge[cmd_id] > released + 2)
          fail($sformatf("command after the rx reset taken at edge %0d, release in cycle %0d",
                         accepted_edge[cmd_id], released));
      end
      wait_read(cmd_id, status);
      if (!status[ST_HOLD] || !status[ST_RESTART])
        fail($sformatf("lane %0d STATUS 0x%02h after its rx reset, HOLD and RESTART expected", k, status));
      check_read(k + 1, LANE_MARK, 32'h100, 32'h000, "MARK seen bit after the restart");

      while (sent_word(k) < mark_word + 40)
        @(negedge core_clk);
      read_marks();
      changed = 0;
      for (int j = 0; j < LANES; j++) begin
        int distance = mark_distance(mark_value[j], old_marks[j]);
        if (j != k && distance != 0)
          fail($sformatf("lane %0d mark moved from %0d to %0d by the reset of lane %0d", j,
                         old_marks[j], mark_value[j], k));
        if (j == k && i < 8 && (distance > 1 || distance < -1))
          fail($sformatf("lane %0d delay moved from mark %0d to %0d after its restart", k,
                         old_marks[j], mark_value[j]));
        if (j == k && i == 8 && (distance > 2 || distance < 0))
          fail($sformatf("lane %0d delay moved from mark %0d to %0d with one more link cycle", k,
                         old_marks[j], mark_value[j]));
      end

      if (i == 8) begin
        // no deskew write yet: the lane stays held, whatever the data
        src.fill_random(now_word() + 5, now_word() + 300, 0, 4095);
        wait_cycles(250);
        check_read(TARGET_TOP, TOP_STATUS, 32'h0F, 32'h0F & ~(32'h1 << k), "lane valid bits while held");
        check_read(k + 1, LANE_STATUS, 32'h20, 32'h20, "HOLD while DESKEW is not written");
        src.fill_flat(now_word() + 5, WORDS, 1000);
        wait_cycles(60);
      end

      // other lanes first, the restarted lane last
      for (int j = 0; j < LANES; j++)
        if (j != k && regs.lane[j][LANE_DESKEW] != deskew_value[j]) begin
          write_reg(j + 1, LANE_DESKEW, deskew_value[j], deskew_edge);
          changed++;
        end
      if (changed != 0)
        wait_cycles(40);
      write_reg(k + 1, LANE_DESKEW, deskew_value[k], deskew_edge);
      hold_words[hold].to = deskew_edge;
      close_span(loose_spans, loose, deskew_edge + 64);

      // steady, then busy, then steady for the next reset
      w = now_word() + 40;
      src.fill_flat(now_word() + 3, w, 1000);
      src.fill_random(w, w + 60, 0, 4095);
      src.fill_flat(w + 60, WORDS, 1000);
      wait_cycles(60);
      check_read(k + 1, LANE_STATUS, 32'h76, 32'h50, "STATUS after DESKEW");
      write(k + 1, LANE_STATUS, 32'h40);
      check_read(k + 1, LANE_STATUS, 32'h40, 32'h00, "RESTART after its clear");
      wait_word(w + 70);
    end
    wait_cycles(40);
    set_ctrl(0, 2);
    end_run();
    require(triggers_seen, 40, "triggers");
  endtask

  // RESET SWEEP
  // Each reset at its minimum length comes twice, the second time d cycles
  // after the first one ends (d = 0 to 15, at a sub-cycle phase that moves with
  // d and the lane). The second reset therefore lands in every cycle of the
  // restart's first pointer transfers: the ready handshake, the first write
  // pointer change, its two synchronizer stages, the first read and the read
  // pointer's way back. Each restart must then follow the start rule, so the
  // lane's delay stays within one cycle and no flag is set.
  localparam int SWEEP_STEPS = 16;

  int sweep_reference [LANES];

  // A mark that reaches a lane while it restarts is lost, so the marks that
  // set DESKEW are taken from 40 cycles after the release on.
  localparam int SWEEP_SETTLE = 40;

  function automatic int sweep_phase(int d, int k);
    return ((5 * d + 3 * k + 1) % 16) * period_ps / 16;
  endfunction

  // Two resets of the chosen kind, the second d cycles and phase ps after the
  // end of the first.
  task automatic pulse_twice(bit core, bit [3:0] rx, int d, int phase, int length);
    int r;
    @(negedge core_clk);
    for (int pass = 0; pass < 2; pass++) begin
      if (core) begin
        checker_frozen = pass == 0;
        core_rst_n = 1'b0;
        core_in_reset = 1;
        reset_from = cycle;
      end
      foreach (rx_rst_n[k])
        if (rx[k])
          rx_rst_n[k] = 1'b0;
      r = cycle;
      #(period_ps * 12);
      if (core && pass == 0) begin
        end_epoch(r, 0);
        reset_config();
        reads_accepted -= pending_reads.size();
        pending_reads.delete();
        expected_q.delete();
        received_q.delete();
        received_cycle_q.delete();
        checker_frozen = 0;
      end
      #(period_ps * (length - 12));
      if (core) begin
        command_q.delete();
        gap_left = 0;
        core_rst_n = 1'b1;
      end
      foreach (rx_rst_n[k])
        if (rx[k]) begin
          rx_rst_n[k] = 1'b1;
          rx_release[k] = rx_cycle[k];
        end
      if (core)
        core_in_reset = 0;
      if (pass == 0)
        #(period_ps * d + phase);
    end
    if (core)
      release_cycle = cycle;
  endtask

  // Receive-side restarts, with the lanes' marks checked against the
  // reference and the lanes brought out of hold.
  task automatic sweep_links(bit together, int d);
    int          loose = open_span(loose_spans, cycle);
    int          hold;
    hold_words.push_back('{from: now_word() + 6, to: NEVER});
    hold = hold_words.size() - 1;
    if (together)
      pulse_twice(0, 4'hF, d, sweep_phase(d, 0), 32);
    else
      for (int k = 0; k < LANES; k++) begin
        pulse_twice(0, 4'(1 << k), d, sweep_phase(d, k), 32);
        wait_cycles(16);
        check_read(k + 1, LANE_STATUS, 32'h66, 32'h60,
                   $sformatf("STATUS after the rx resets of lane %0d, %0d cycles apart", k, d));
      end
    wait_cycles(SWEEP_SETTLE);
    wait_mark();
    read_marks();
    for (int k = 0; k < LANES; k++) begin
      int distance = mark_distance(mark_value[k], sweep_reference[k]);
      if (distance > 1 || distance < -1)
        fail($sformatf("lane %0d mark %0d after rx resets %0d cycles apart, %0d before", k, mark_value[k], d,
                       sweep_reference[k]));
    end
    write_deskew(4'hF, 0);
    hold_words[hold].to = deskew_edge;
    close_span(loose_spans, loose, deskew_edge + 64);
    wait_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      check_read(k + 1, LANE_STATUS, 32'h76, 32'h50, $sformatf("STATUS after rx resets %0d cycles apart", d));
      write(k + 1, LANE_STATUS, 32'h40);
    end
  endtask

  task automatic sweep_core(bit [3:0] rx, int d);
    pulse_twice(1, rx, d, sweep_phase(d, 2), 32);
    wait_cycles(SWEEP_SETTLE);
    bring_up(0, 0, 0);
    wait_cycles(40);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h36, 32'h10,
                 $sformatf("STATUS after core resets %0d cycles apart%s", d, rx != 0 ? " with the rx resets" : ""));
  endtask

  // A link whose clock runs a third slow restarts. Its buffer drains, so
  // UNDERFLOW must rise, and OVERFLOW never.
  task automatic sweep_slow_link(int k);
    int loose = open_span(loose_spans, cycle);
    hold_words.push_back('{from: now_word() + 6, to: NEVER});
    rx_trim_ps[k] = period_ps / 3;
    for (int d = 0; d < 8; d++) begin
      pulse_twice(0, 4'(1 << k), d, sweep_phase(d, k), 48);
      wait_cycles(30);
      check_read(k + 1, LANE_STATUS, 32'h02, 32'h00,
                 $sformatf("OVERFLOW after a restart of a slow link, resets %0d cycles apart", d));
    end
    check_read(k + 1, LANE_STATUS, 32'h06, 32'h04, "UNDERFLOW of a slow link");
    rx_trim_ps[k] = 0;
  endtask

  task automatic test_reset_sweep();
    watchdog = cycle + 40000;
    if (cycle < 0) begin
      links_delays(1, 3, 0, 2);
      links_phases(0, 230, 450, 670);
    end
    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    wait_cycles(SWEEP_SETTLE);
    bring_up(0, 0, 0);
    load_stamp(64'h0000_0000_2000_0000);
    set_engines(1000, 2200, 0, 3000, 1800, 1);
    set_holdoff(1);
    src.fill_random(now_word() + 5, WORDS, 0, 4095);
    set_ctrl(1, 2);
    sweep_reference = mark_value;
    clear_lane_faults();

    for (int d = 0; d < SWEEP_STEPS; d++)
      sweep_links(0, d);
    for (int d = 0; d < SWEEP_STEPS; d++)
      sweep_links(1, d);
    set_ctrl(0, 2);
    for (int d = 0; d < SWEEP_STEPS; d++)
      sweep_core(4'h0, d);
    for (int d = 0; d < SWEEP_STEPS; d++)
      sweep_core(4'hF, d);
    sweep_slow_link(2);
    end_run();
    require(triggers_seen, 100, "triggers");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int w;
    int id;
    logic [31:0] data;
    int x, x_next;

    links_same_skew();
    links_delays(1, 3, 0, 2);
    links_phases(123, 456, 789, 12);

    // random inputs before and during all five resets
    command_noise = 1;
    ready_noise = 1;
    wait_cycles(60);
    fork
      begin
        repeat (70) begin
          @(negedge core_clk);
          scan_in = $urandom;
        end
      end
      begin
        // Shifting stops for good once the reset is asserted: a netlist's scan
        // chains would otherwise load random state after the reset has acted.
        repeat (50) begin
          @(negedge core_clk);
          if (!core_rst_n)
            break;
          scan_en = 1'($urandom);
        end
        scan_en = 1'b0;
      end
    join_none
    pulse_resets(1, 4'hF, 32, 1, TARGET_TOP, TOP_ID);
    scan_en = 1'b0;
    id = first_id;
    wait_accepted(id);
    if (accepted_edge[id] > release_cycle + 9)
      fail($sformatf("first command taken at edge %0d, release in cycle %0d", accepted_edge[id], release_cycle));
    wait_read(id, data);
    if (data != ID_VALUE)
      fail($sformatf("ID after the reset reads 0x%08h", data));

    // reset values and field masks while the lanes are held
    registers_after_reset();
    check_lane_registers();
    bring_up(1, 1, 0);
    load_stamp(64'h0000_0000_0000_0000);
    set_engines(1300, 2500, 0, 2800, 1600, 1);

    // a holdoff of 65,537 words, shortened to 5 for later triggers
    src.fill_square(now_word() + 10, WORDS, 500, 3500, 16, 8);
    start_holdoff(65537, 2, x);
    hold_off(x, 65537, 2, 5, x);
    next_trigger(x, 40, x_next);
    if (x_next != x + 6)
      fail($sformatf("trigger in cycle %0d after HOLDOFF 5, expected %0d", x_next, x + 6));

    // a core reset ends a holdoff of 196,608 words
    start_holdoff(32'h0003_0000, 2, x);
    wait_cycles(100);
    pulse_resets(1, 4'h0, 32, 0, TARGET_TOP, TOP_HOLDOFF);
    id = first_id;
    wait_read(id, data);
    if (data != 0)
      fail($sformatf("HOLDOFF after the core reset reads 0x%08h", data));
    bring_up(1, 1, 0);
    load_stamp(64'h0000_0000_0000_0000);
    set_engines(1300, 2500, 0, 2800, 1600, 1);
    set_holdoff(5);
    w = now_word() + 20;
    src.fill_sine(w, WORDS, 2048.0, 1800.0, 57.1, 80);
    set_ctrl(1, 2);
    next_trigger(cycle, 200, x);
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // The core reset alone, with records in flight and a read header
    // waiting behind a pending read. It comes just after a mark, so that no
    // mark reaches the lanes for about 80 cycles after the release.
    wait_cycles(1150);
    ready_mode = READY_LOW;
    wait_cycles(40);
    while (now_word() % MARK_PERIOD != 6)
      @(negedge core_clk);
    void'(push_read(1, LANE_GAIN));
    id = push_read(2, LANE_OFFSET);
    wait_accepted(id);
    pulse_resets(1, 4'h0, 32, 0, TARGET_TOP, TOP_CTRL);
    ready_mode = READY_RANDOM;
    id = first_id;
    wait_accepted(id);
    if (accepted_edge[id] > release_cycle + 9)
      fail($sformatf("first command taken at edge %0d, release in cycle %0d", accepted_edge[id], release_cycle));
    wait_read(id, data);
    if (data != 0)
      fail($sformatf("CTRL after the core reset reads 0x%08h", data));
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_MARK, 32'hFFFF_FFFF, 0, "MARK after the core reset, before any mark");
    for (int k = 0; k < LANES; k++) begin
      check_read(k + 1, LANE_STATUS, 32'h21, 32'h20, "lane STATUS after the core reset");
      check_read(k + 1, LANE_DESKEW, 32'hFFFF_FFFF, 0, "DESKEW after the core reset");
      check_read(k + 1, LANE_SLIP0 + 1, 32'hFFFF_FFFF, 0, "SLIP1 after the core reset");
    end
    check_read(TARGET_TOP, TOP_LOST, 32'hFFFF_FFFF, 0, "LOST after the core reset");
    check_read(TARGET_TOP, TOP_STATUS, 32'h3F, 32'h10, "top STATUS after the core reset");
    bring_up(1, 0, 0);
    load_stamp(64'h0000_0000_0000_5000);
    set_engines(1300, 2500, 0, 2800, 1600, 1);
    set_ctrl(1, 2);
    wait_cycles(300);
    set_ctrl(0, 2);
    end_run();
    check_candidates();
    require(triggers_seen, 20, "triggers");
  endtask

  task automatic probe(int target, int index);
    logic [31:0] data;
    read_reg(target, index, data);
  endtask

  // Reads whose value the register model predicts are checked as they arrive.
  task automatic registers_after_reset();
    int lane_index [$] = '{LANE_CTRL, LANE_DESKEW, LANE_GAIN, LANE_OFFSET, 8'h06, 8'h07,
                           LANE_PHASE, 8'h2E, 8'h48, 8'hFF};
    logic [31:0] holdoff_values [$] = '{32'h5A5A_0000, 32'hA5A5_1234, 32'h0001_0000, 32'h8000_FFFF,
                                        32'hFFFF_0000};
    for (int i = 0; i < 16; i++)
      probe(TARGET_TOP, i);
    check_read(TARGET_TOP, TOP_STATUS, 32'hFFFF_FFFF, 32'h10, "top STATUS after reset");
    check_read(TARGET_TOP, TOP_LOST, 32'hFFFF_FFFF, 32'h0, "LOST after reset");
    for (int k = 0; k < LANES; k++) begin
      check_read(k + 1, LANE_STATUS, 32'h31, 32'h30, "lane STATUS after reset");
      check_read(k + 1, LANE_CTRL, 32'hFFFF_FFFF, 32'h0, "lane CTRL after reset");
      foreach (lane_index[i])
        probe(k + 1, lane_index[i]);
    end
    for (int i = 0; i < 4; i++)
      probe(2, LANE_THRESH0 + i);
    for (int l = 0; l < LINES; l++)
      probe(3, LANE_SLIP0 + l);
    for (int l = 0; l < 24; l++)
      check_read(4, LANE_ERRCNT0 + l, 32'hFFFF_FFFF, 0, "ERRCNT after reset");

    // field masks, read-only registers, the all-lanes target and ignored words
    write(TARGET_TOP, TOP_ID, 32'h0);
    write(TARGET_TOP, TOP_CTRL, 32'hFFFF_FFF8);
    write(TARGET_TOP, TOP_HOLDOFF, 32'hFFFF_FFFF);
    write(TARGET_TOP, TOP_REORDER, 32'hFFFF_FF1B);
    write(TARGET_TOP, TOP_THRESH0 + 2, 32'hFFFF_FFFF);
    write(TARGET_TOP, TOP_STATUS, 32'hFFFF_FFFF);
    write(TARGET_TOP, 8'h0C, 32'hFFFF_FFFF);
    write(TARGET_ALL, LANE_GAIN, 32'hFFFF_1234);
    write(TARGET_ALL, LANE_OFFSET, 32'hFFFF_FFFF);
    write(2, LANE_DESKEW, 32'hFFFF_FFFF);
    write(2, LANE_PHASE, 32'hFFFF_FFFF);
    write(2, LANE_SLIP0 + 24, 32'hFFFF_FFFF);
    write(2, LANE_MARK, 32'hFFFF_FFFF);
    write(2, 8'h06, 32'hFFFF_FFFF);
    write(6, 8'h01, 32'hFFFF_FFFF);
    command_q.push_back('{word: 32'h0000_0101, id: 0, is_read: 0});
    command_q.push_back('{word: 32'hC000_0102, id: 0, is_read: 0});
    check_read(TARGET_TOP, TOP_HOLDOFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "HOLDOFF after a write of all ones");
    foreach (holdoff_values[i]) begin
      write(TARGET_TOP, TOP_HOLDOFF, holdoff_values[i]);
      check_read(TARGET_TOP, TOP_HOLDOFF, 32'hFFFF_FFFF, holdoff_values[i], "HOLDOFF");
    end
    for (int i = 0; i < 12; i++)
      probe(TARGET_TOP, i);
    for (int k = 0; k < LANES; k++) begin
      probe(k + 1, LANE_GAIN);
      probe(k + 1, LANE_OFFSET);
      probe(k + 1, LANE_THRESH0 + 2);
    end
    foreach (lane_index[i])
      probe(2, lane_index[i]);
    probe(2, LANE_SLIP0 + 24);
    probe(TARGET_ALL, LANE_GAIN);
    probe(6, LANE_GAIN);
    probe(15, 8'h00);

    // a burst of packets with no gaps, reads among the writes
    begin
      int ids [$];
      logic [31:0] data;
      for (int i = 0; i < 6; i++) begin
        void'(push_write(TARGET_TOP, TOP_HOLDOFF, 32'(i * 1111)));
        ids.push_back(push_read(TARGET_TOP, TOP_HOLDOFF));
        void'(push_write(1 + i % 4, LANE_GAIN, 32'h4000 + 32'(i)));
      end
      void'(push_write(TARGET_ALL, LANE_OFFSET, 32'h1234));
      ids.push_back(push_read(3, LANE_OFFSET));
      ids.push_back(push_read(2, LANE_GAIN));
      foreach (ids[i])
        wait_read(ids[i], data);
    end

    // back to the reset values
    write(TARGET_TOP, TOP_CTRL, 32'h0);
    write(TARGET_TOP, TOP_HOLDOFF, 32'h0);
    write(TARGET_TOP, TOP_REORDER, 32'hE4);
    write(TARGET_TOP, TOP_THRESH0 + 2, 32'h0);
    write(TARGET_ALL, LANE_GAIN, 32'h4000);
    write(TARGET_ALL, LANE_OFFSET, 32'h0);
    write(2, LANE_PHASE, 32'h0);
    write(2, LANE_SLIP0 + 24, 32'h0);
    write(2, LANE_DESKEW, 32'h0);
  endtask

  // CLOCK PHASE SWEEP
  task automatic test_phase();
    int steps = 16;
    links_delays(0, 1, 2, 1);
    links_phases(0, 4 * period_ps / 16, 8 * period_ps / 16, 12 * period_ps / 16);
    start(0, 0);
    load_stamp(64'h0000_0000_8000_0000);
    set_engines(1000, 2200, 0, 3000, 1800, 1);
    set_holdoff(1);
    src.fill_random(now_word() + 5, WORDS, 0, 4095);
    set_ctrl(1, 2);

    for (int s = 1; s <= steps; s++) begin
      int mark_word = ((now_word() + 80 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
      int loose;
      int hold;
      logic [31:0] status;

      // all links in reset, each moved to its next phase
      wait_word(mark_word - 62);
      loose = open_span(loose_spans, cycle);
      hold_words.push_back('{from: now_word() + 6, to: NEVER});
      hold = hold_words.size() - 1;
      foreach (rx_rst_n[k])
        rx_rst_n[k] = 1'b0;
      wait_cycles(4);
      for (int k = 0; k < LANES; k++)
        set_link_phase(k, ((s + 4 * k) % 16) * period_ps / 16);
      check_link_phases();
      wait_cycles(34);
      for (int k = 0; k < LANES; k++) begin
        rx_rst_n[k] = 1'b1;
        rx_release[k] = rx_cycle[k];
      end
      for (int k = 0; k < LANES; k++)
        while (sent_word(k) < mark_word + 40)
          @(negedge core_clk);
      read_marks();
      write_deskew(4'hF, 0);
      hold_words[hold].to = deskew_edge;
      close_span(loose_spans, loose, deskew_edge + 64);
      wait_cycles(70);
      for (int k = 0; k < LANES; k++) begin
        read_reg(k + 1, LANE_STATUS, status);
        if (status[ST_OVERFLOW] || status[ST_UNDERFLOW] || !status[ST_RUNNING] || status[ST_HOLD])
          fail($sformatf("step %0d lane %0d at %0d ps: STATUS 0x%02h", s, k,
                         rx_offset_ps[k] % period_ps, status));
      end
    end
    wait_cycles(30);
    set_ctrl(0, 2);
    check_frame_start(1);
    end_run();
    require(triggers_seen, 60, "triggers");
  endtask

  // ELASTIC BUFFER
  // A link that runs fast fills its buffer until it overflows, and a slow one
  // drains it. Each lane must flag its own fault alone. The quiet check starts
  // after a quarter of an entry of drift, so that the last of its four reads
  // still comes before 0.9 entries, where UNDERFLOW may rise.
  localparam int DRIFT_PS = 18;

  int drift_start_ps [LANES];

  function automatic real drift_entries(int k);
    return real'(rx_offset_ps[k] - drift_start_ps[k]) / real'(period_ps);
  endfunction

  task automatic drift_links(bit [3:0] fast, bit [3:0] slow);
    bit   [3:0]  left = fast | slow;
    logic [31:0] status;

    void'(open_span(loose_spans, cycle));
    for (int k = 0; k < LANES; k++) begin
      drift_start_ps[k] = rx_offset_ps[k];
      rx_trim_ps[k] = fast[k] ? -DRIFT_PS : slow[k] ? DRIFT_PS : 0;
    end

    wait_cycles(period_ps / DRIFT_PS / 4);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h06, 32'h00, "STATUS early in the drift");

    while (left != 0) begin
      for (int k = 0; k < LANES; k++) begin
        real drift = drift_entries(k);
        if (!left[k])
          continue;
        read_reg(k + 1, LANE_STATUS, status);
        if (status[ST_OVERFLOW] || status[ST_UNDERFLOW]) begin
          rx_trim_ps[k] = 0;
          left[k] = 0;
          note($sformatf("lane %0d STATUS 0x%02h after %0.2f entries of drift", k, status[7:0], drift));
          if (status[ST_OVERFLOW] != fast[k] || status[ST_UNDERFLOW] != slow[k])
            fail($sformatf("lane %0d STATUS 0x%02h with its link %s", k, status[7:0], fast[k] ? "fast" : "slow"));
        end else if (drift > 10.0 || drift < -10.0) begin
          rx_trim_ps[k] = 0;
          left[k] = 0;
          fail($sformatf("lane %0d STATUS 0x%02h after %0.2f entries of drift", k, status[7:0], drift));
        end
      end
      wait_cycles(10);
    end
  endtask

  task automatic test_elastic();
    links_delays(1, 0, 2, 1);
    links_phases(100, 300, 500, 700);
    start(0, 0);
    clear_lane_faults();
    check_lanes_clean("lane STATUS before the drift");

    // links 0 and 2 fast, 1 and 3 slow
    drift_links(4'b0101, 4'b1010);
    for (int k = 0; k < LANES; k++) begin
      write(k + 1, LANE_STATUS, 32'h0);
      write(k + 1, LANE_STATUS, 32'hB9);
      check_read(k + 1, LANE_STATUS, 32'h06, k % 2 ? 32'h04 : 32'h02, "sticky bit after writes of 0");
    end
    drift_back(4'hF);
    check_flags_cleared();

    // the core reset alone restarts every buffer
    pulse_resets(1, 4'h0, 32, 0, 0, -1);
    wait_command_ready();
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h06, 32'h00, "STATUS after the core reset");
    bring_up(0, 0, 0);
    wait_cycles(100);
    check_lanes_clean("lane STATUS after the restart");

    // a missing mark and a mark in the wrong word on every link
    begin
      int w = ((now_word() + 20 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
      for (int k = 0; k < LANES; k++) begin
        src.dropped[w * 4 + k] = 1;
        src.flip_bit(k, FRAME_LINE, 2 * (w + MARK_PERIOD + 50));
      end
    end

    // links 1 and 3 fast, 0 and 2 slow
    drift_links(4'b1010, 4'b0101);
    for (int k = 0; k < LANES; k += 2) begin
      write(k + 1, LANE_STATUS, 32'h02);
      check_read(k + 1, LANE_STATUS, 32'h06, 32'h04, "UNDERFLOW after a clear of OVERFLOW");
      write(k + 1, LANE_STATUS, 32'h04);
    end
    drift_back(4'hF);
    check_flags_cleared();
    pulse_resets(0, 4'b1010, 40, 0, 0, -1);
    wait_cycles(60);
    for (int k = 1; k < LANES; k += 2) begin
      check_read(k + 1, LANE_STATUS, 32'h40, 32'h40, "RESTART after the rx reset");
      write(k + 1, LANE_STATUS, 32'h42);
    end
    // No alignment was ever set, so the frame check never started.
    wait_cycles(100);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h4E, 32'h00, "STATUS after the clears");
    elastic_restarts();
    flags_after_clear();
    flag_positions();
    end_run();
    flag_windows_closed();
  endtask

  // SLIP SEARCH
  // Sixteen searches give every data line every skew against the frame line,
  // from 7 UI earlier to 7 UI later. In seven of them line 0 alone is the
  // latest line and later than the frame line, so that the largest skew comes
  // from one line only. Some rounds keep the frame line's skew and shift the
  // others by one UI, which moves the aligned mark by a word.
  function automatic int search_frame_skew(int q, int k);
    int r = q - 1;
    if (q == 0)
      return 0;
    if (r >= 7)
      return 7;
    return (r >= 1 && r <= 5 && (r + k) % 2 == 1) ? r - 1 : r;
  endfunction

  task automatic set_search_skews(int q);
    for (int k = 0; k < LANES; k++) begin
      int r = q - 1;
      int shift = (q >= 2 && q <= 6 && (r + k) % 2 == 1) ? 1 : 0;
      src.skew[k][FRAME_LINE] = search_frame_skew(q, k);
      for (int l = 0; l < 24; l++) begin
        int d;
        if (q == 0)
          d = 7;
        else if (r >= 7)
          d = l == 0 ? 14 - r : 7 - (l + r + 3 * k) % 8;
        else if (l == 0)
          d = 7 - shift;
        else if (r <= 5)
          d = 6 - shift;
        else
          d = 6 - (l + k) % 7;
        src.skew[k][l] = d;
      end
    end
  endtask

  // Queue a read of every slip and the phase of each lane, each checked
  // against the rule as its response arrives.
  task automatic check_search_result(bit [3:0] lanes, string what);
    int          last = 0;
    int          errors_before = errors;
    logic [31:0] data;
    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      if (!lanes[k])
        continue;
      src.rule(k, slip, phase);
      regs.trained(k, slip, phase);
      for (int l = 0; l < LINES; l++)
        last = push_read(k + 1, LANE_SLIP0 + l);
      last = push_read(k + 1, LANE_PHASE);
    end
    wait_read(last, data);
    if (errors != errors_before)
      note({"the failed reads were of ", what});
  endtask

  // A search that runs out of time leaves every slip and the phase at 0.
  task automatic check_search_gave_up(bit [3:0] lanes, string what);
    int          last = 0;
    int          errors_before = errors;
    logic [31:0] data;
    for (int k = 0; k < LANES; k++) begin
      if (!lanes[k])
        continue;
      regs.gave_up(k);
      for (int l = 0; l < LINES; l++)
        last = push_read(k + 1, LANE_SLIP0 + l);
      last = push_read(k + 1, LANE_PHASE);
    end
    wait_read(last, data);
    if (errors != errors_before)
      note({"the failed reads were of ", what});
  endtask

  task automatic clear_frame_errors();
    for (int k = 0; k < LANES; k++)
      write(k + 1, LANE_STATUS, 32'h08);
  endtask

  task automatic wait_link_words(int words);
    int w = now_word() + words;
    for (int k = 0; k < LANES; k++)
      while (sent_word(k) < w)
        @(negedge core_clk);
  endtask

  task automatic test_search();
    int          train_edge;
    bit   [3:0]  same_frame;
    logic [31:0] data;
    int          w;

    watchdog = 40000;
    links_delays(2, 0, 1, 3);
    links_phases(0, 200, 400, 600);
    for (int k = 0; k < LANES; k++)
      src.set_training(k, 0, WORDS, 1);
    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    wait_command_ready();

    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < LANES; k++)
        same_frame[k] = q > 0 && search_frame_skew(q, k) == search_frame_skew(q - 1, k);
      set_search_skews(q);
      wait_link_words(12);
      clear_frame_errors();
      write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
      wait_trained(train_edge, 4'hF, 4'h0);
      check_search_result(4'hF, $sformatf("search round %0d", q));

      // A search sets the alignment and the frame check starts again from
      // the next mark, even where the aligned mark has moved.
      for (int k = 0; k < LANES; k++)
        if (same_frame[k])
          check_read(k + 1, LANE_STATUS, 32'h08, 32'h00, $sformatf("FRAMEERR after search round %0d", q));
    end

    // a break in the word stream of links 0 and 2 restarts their searches
    for (int k = 0; k < LANES; k++)
      for (int l = 0; l < LINES; l++)
        src.skew[k][l] = (l * 3 + k * 5 + l / 5) % 8;
    // The write comes 30 words before a mark, and the break about 50 words
    // after it, while the lines are being compared.
    w = ((now_word() + 40 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
    wait_word(w - 30);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_word(w + 50);
    pulse_resets(0, 4'b0101, 34, 0, 0, -1);
    wait_trained(train_edge, 4'hF, 4'h0);
    check_search_result(4'hF, "the restarted search");

    // The pattern without marks until late in the search: the compare starts
    // about 60 words before the time-out and is cut short by it. No data line
    // is later than the frame line, so every line has matched by then.
    for (int k = 0; k < LANES; k++) begin
      src.skew[k][FRAME_LINE] = 7;
      for (int l = 0; l < 24; l++)
        src.skew[k][l] = (l + 2 * k) % 8;
    end
    w = ((now_word() + 1000 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
    for (int k = 0; k < LANES; k++)
      for (int m = w - 9 * MARK_PERIOD; m < w; m += MARK_PERIOD)
        src.dropped[m * 4 + k] = 1;
    wait_word(w - 950);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_until(train_edge + 950);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h01, 32'h00, "TRAINED before the time-out");
    wait_until(train_edge + 1020);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h81, 32'h81, "TRAINED and NOLOCK after the time-out");
    check_search_gave_up(4'hF, "a search cut short by its time-out");
    clear_frame_errors();

    // no pattern and no marks: the search gives up
    w = now_word() + 10;
    for (int k = 0; k < LANES; k++) begin
      src.set_training(k, w, WORDS, 0);
      for (int m = (w / MARK_PERIOD) * MARK_PERIOD; m < w + 1400; m += MARK_PERIOD)
        src.dropped[m * 4 + k] = 1;
    end
    src.fill_flat(w, WORDS, 2048);
    wait_word(w + 12);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    while (cycle < train_edge + 1000) begin
      int id = push_read(1 + (cycle / 100) % 4, LANE_STATUS);
      wait_read(id, data);
      if (accepted_edge[id] < train_edge + 990 && data[ST_TRAINED])
        fail($sformatf("TRAINED %0d cycles after a TRAIN write with no pattern", accepted_edge[id] - train_edge));
      wait_cycles(80);
    end
    // The four searches give up together, so the reads need not poll.
    wait_until(train_edge + 1020);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h81, 32'h81, "TRAINED and NOLOCK after the search gave up");
    // with no skew the rule gives every slip and the phase as 0
    for (int k = 0; k < LANES; k++)
      for (int l = 0; l < LINES; l++)
        src.skew[k][l] = 0;
    check_search_result(4'hF, "a search that gave up");
    align_cases();
    end_run();
  endtask

  `include "tsb_tests_arith.svh"
  `include "tsb_tests_deskew.svh"
  `include "tsb_tests_records.svh"
  `include "tsb_tests_align.svh"
  `include "tsb_tests_registers.svh"
  `include "tsb_tests_elastic.svh"
  `include "tsb_tests_epoch.svh"
  `include "tsb_tests_flags.svh"
  `include "tsb_tests_mark.svh"
  `include "tsb_tests_overflow.svh"
