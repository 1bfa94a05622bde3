  // ALIGNMENT CASES
  // These run at the end of the search run, where the lanes stay held and
  // the links send the training pattern.
  int align_mark [LANES];

  function automatic int align_next_mark(int words);
    return ((now_word() + words + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD;
  endfunction

  // training pattern and every mark from here on
  task automatic align_pattern_on();
    int w = now_word() + 4;
    for (int k = 0; k < LANES; k++) begin
      src.set_training(k, w, WORDS, 1);
      for (int m = (w / MARK_PERIOD) * MARK_PERIOD; m < WORDS; m += MARK_PERIOD)
        if (src.dropped.exists(m * 4 + k))
          src.dropped.delete(m * 4 + k);
    end
    wait_link_words(MARK_PERIOD + 20);
  endtask

  // Expected result of a search in which the given lines match no slip.
  task automatic align_expect_result(int unlocked [$], string what);
    int          last = 0;
    int          errors_before = errors;
    logic [31:0] data;
    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      src.rule(k, slip, phase);
      foreach (unlocked[i])
        slip[unlocked[i]] = 0;
      regs.trained(k, slip, phase);
      for (int l = 0; l < LINES; l++)
        last = push_read(k + 1, LANE_SLIP0 + l);
      last = push_read(k + 1, LANE_PHASE);
    end
    wait_read(last, data);
    if (errors != errors_before)
      note({"the failed reads were of ", what});
  endtask

  // Lines 0, 9 and 18 are the latest and stay clean, so that the lines with
  // errors never set the frame's slip or PHASE.
  task automatic align_search_skews(int seed);
    for (int k = 0; k < LANES; k++) begin
      for (int l = 0; l < 24; l++)
        src.skew[k][l] = l % 9 == 0 ? 7 : (3 * l + k + seed) % 7;
      src.skew[k][FRAME_LINE] = (k + seed) % 6;
    end
  endtask

  // SEARCH WINDOW
  // The search seeded by mark w compares the words from that mark to the
  // next one. One error anywhere in that window leaves its line unlocked,
  // however late it comes. Errors in the word before the window and in the
  // first word after the next mark must not count.
  task automatic align_search_window();
    int unlocked [$] = '{2, 5, 8, 11, 14, 17, 20, 23};
    int offset [$] = '{2, 30, 62, 64, 100, 118, 121, 125};
    int outside = 21;
    int train_edge;
    int w;

    align_search_skews(0);
    w = align_next_mark(40);
    for (int k = 0; k < LANES; k++) begin
      foreach (unlocked[i])
        src.flip_bit(k, unlocked[i], 2 * (w + offset[i]));
      for (int h = 0; h < 2; h++) begin
        src.flip_bit(k, outside, 2 * (w - 1) + h);
        src.flip_bit(k, outside, 2 * (w + MARK_PERIOD + 1) + h);
      end
    end
    wait_word(w - 30);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_trained(train_edge, 4'hF, 4'hF);
    align_expect_result(unlocked, "a search with errors across its window");
  endtask

  // SEARCH RESTARTS
  // Errors early in a compare that is then broken off must be forgotten: a
  // TRAIN write restarts lanes 1 and 3, and a break in the word stream
  // restarts lanes 0 and 2.
  task automatic align_search_restart();
    int lines [$] = '{4, 13, 22};
    int train_edge;
    int w;

    align_search_skews(3);
    w = align_next_mark(40);
    for (int k = 0; k < LANES; k++)
      foreach (lines[i]) begin
        src.flip_bit(k, lines[i], 2 * (w + 10 + i));
        src.flip_bit(k, lines[i], 2 * (w + 20 + i) + 1);
      end
    wait_word(w - 30);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_word(w + 50);
    write(2, LANE_CTRL, 32'h1);
    write(4, LANE_CTRL, 32'h1);
    pulse_resets(0, 4'b0101, 34, 0, 0, -1);
    wait_trained(train_edge, 4'hF, 4'h0);
    check_search_result(4'hF, "searches restarted after errors");
  endtask

  // SEARCH TIME-OUT
  // Every data line is earlier than the frame line, so each one matches a
  // slip of 1 to 7 before the time-out, and a kept match would show on every
  // line of every lane.
  task automatic align_search_timeout();
    int train_edge;
    int w;

    for (int k = 0; k < LANES; k++) begin
      src.skew[k][FRAME_LINE] = 7;
      for (int l = 0; l < 24; l++)
        src.skew[k][l] = (l + 2 * k) % 7;
    end
    w = align_next_mark(1000);
    for (int k = 0; k < LANES; k++)
      for (int m = w - 8 * MARK_PERIOD; m < w; m += MARK_PERIOD)
        src.dropped[m * 4 + k] = 1;
    wait_word(w - 950);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_until(train_edge + 1020);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h81, 32'h81, "TRAINED and NOLOCK after a time-out with every line matched");
    check_search_gave_up(4'hF, "a time-out with every line matched");
  endtask

  // TRAIN WRITE AT THE END OF A SEARCH
  // A search with no marks gives up 1,008 cycles or so after its TRAIN
  // write, and a second TRAIN write then comes at a chosen offset. Two passes
  // with a write to each lane, two cycles apart, give eight offsets, and the
  // first one at which a lane's slip reads 0 is the cycle of the result. Two
  // more passes write all lanes one cycle before the result and in its cycle.
  // A write in that cycle must leave NOLOCK at 0, and any later one must
  // show the given-up search's NOLOCK.
  localparam int ALIGN_END_FIRST = 1006;

  int  align_end_probe [LANES];
  int  align_end_offset [$];
  bit  align_end_taken [$];
  bit  align_end_nolock [$];

  function automatic int align_read_free(int target, int index);
    int id = push_read(target, index);
    read_info[id].exact = 0;
    return id;
  endfunction

  // One pass: a search that gives up, and a second TRAIN write to each lane
  // at the given offset plus twice its number, or to all lanes at once.
  task automatic align_end_pass(int first_offset, bit together);
    int          ids [LANES];
    int          status_ids [LANES];
    int          slip_ids [LANES];
    int          edges [LANES];
    int          last_edge = 0;
    int          first_mark;
    int          train_edge;
    logic [31:0] data;

    // no marks until the first search has given up
    first_mark = align_next_mark(8);
    for (int i = 0; i < 9; i++)
      for (int k = 0; k < LANES; k++)
        src.dropped[(first_mark + i * MARK_PERIOD) * 4 + k] = 1;
    wait_word(first_mark - MARK_PERIOD + 40);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_until(train_edge + first_offset - 2);
    if (together) begin
      int id = push_write(TARGET_ALL, LANE_CTRL, 32'h1);
      wait_accepted(id);
      foreach (edges[k])
        edges[k] = accepted_edge[id];
    end else begin
      for (int k = 0; k < LANES; k++)
        ids[k] = push_write(k + 1, LANE_CTRL, 32'h1);
      for (int k = 0; k < LANES; k++) begin
        wait_accepted(ids[k]);
        edges[k] = accepted_edge[ids[k]];
      end
    end

    for (int k = 0; k < LANES; k++) begin
      status_ids[k] = push_read(k + 1, LANE_STATUS);
      if (align_end_probe[k] >= 0)
        slip_ids[k] = align_read_free(k + 1, LANE_SLIP0 + align_end_probe[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      last_edge = edges[k] > last_edge ? edges[k] : last_edge;
      align_end_offset.push_back(edges[k] - train_edge);
      wait_read(status_ids[k], data);
      if (data[ST_TRAINED])
        fail($sformatf("lane %0d TRAINED reads 1 during the search started %0d cycles after the last",
                       k, edges[k] - train_edge));
      align_end_nolock.push_back(data[ST_NOLOCK]);
      data = '1;
      if (align_end_probe[k] >= 0)
        wait_read(slip_ids[k], data);
      align_end_taken.push_back(data[2:0] == 3'd0);
    end
    wait_trained(last_edge, 4'hF, 4'h0);
    check_search_result(4'hF, "a search started at the end of the one before");
  endtask

  task automatic align_train_at_end();
    int  result = NEVER;
    bit  missed = 0;
    bit  met = 0;
    int  train_edge;

    align_search_skews(5);
    wait_link_words(MARK_PERIOD + 20);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_trained(train_edge, 4'hF, 4'h0);
    check_search_result(4'hF, "the search ahead of the TRAIN writes at its end");
    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      src.rule(k, slip, phase);
      align_end_probe[k] = -1;
      for (int l = 0; l < 24; l++)
        if (align_end_probe[k] < 0 && slip[l] != 0)
          align_end_probe[k] = l;
      if (align_end_probe[k] < 0)
        fail($sformatf("lane %0d: the rule gives no slip above 0", k));
    end
    align_end_offset.delete();
    align_end_taken.delete();
    align_end_nolock.delete();

    // the result's cycle
    align_end_pass(ALIGN_END_FIRST, 0);
    align_end_pass(ALIGN_END_FIRST + 1, 0);
    foreach (align_end_offset[i])
      if (align_end_taken[i] && align_end_offset[i] < result)
        result = align_end_offset[i];
    foreach (align_end_offset[i]) begin
      if (align_end_offset[i] == result - 1 && !align_end_taken[i])
        missed = 1;
      if (align_end_offset[i] == result + 1 && align_end_taken[i])
        met = 1;
    end
    if (!missed || !met) begin
      fail($sformatf("TRAIN writes %0d to %0d cycles after the last did not find the end of its search (first result at %0d)",
                     ALIGN_END_FIRST, ALIGN_END_FIRST + 7, result));
      return;
    end
    note($sformatf("a search that gave up wrote its result %0d cycles after its TRAIN write", result));

    // every lane in the cycle before the result and in its cycle
    align_end_pass(result - 1, 1);
    align_end_pass(result, 1);
    foreach (align_end_offset[i]) begin
      if (align_end_taken[i] != (align_end_offset[i] >= result))
        fail($sformatf("lane %0d: the slips %s a TRAIN write %0d cycles after the last, and the first result came at %0d",
                       i % LANES, align_end_taken[i] ? "were written before" : "kept their value after",
                       align_end_offset[i], result));
      if (align_end_nolock[i] != (align_end_offset[i] > result))
        fail($sformatf("lane %0d: NOLOCK reads %0d after a TRAIN write %0d cycles after the last, %0d after its result",
                       i % LANES, align_end_nolock[i], align_end_offset[i], align_end_offset[i] - result));
    end
  endtask

  // SLIP AND PHASE SWEEP
  // Sixteen settings give every line each slip of 0 to 7 under both phases.
  // Line l gets slip (l + r) mod 8 and a skew that keeps the total delay at
  // 8 UI, so the mark stays in place. The check counts nothing while the
  // setting changes, and afterwards every line must be free of errors.
  task automatic align_slip_sweep();
    int expected [LANES][24];
    int edge_index;
    int id;

    for (int s = 0; s < 16; s++) begin
      int phase = s / 8;
      int r = s % 8;
      write_reg(TARGET_ALL, LANE_CTRL, 32'h0, edge_index);
      wait_cycles(4);
      for (int k = 0; k < LANES; k++)
        for (int l = 0; l < LINES; l++)
          src.skew[k][l] = 8 - phase - (l + r) % 8;
      for (int l = 0; l < LINES; l++)
        void'(push_write(TARGET_ALL, LANE_SLIP0 + l, 32'((l + r) % 8)));
      id = push_write(TARGET_ALL, LANE_PHASE, 32'(phase));
      wait_accepted(id);
      wait_cycles(12);
      write(TARGET_ALL, LANE_CTRL, 32'h2);
      wait_mark();
    end

    // a few known errors, so that the counters are seen to count
    foreach (expected[k, l])
      expected[k][l] = 0;
    for (int k = 0; k < LANES; k++) begin
      int line = (7 * k + 1) % 24;
      int first = 2 * (now_word() + 10);
      expected[k][line] = k + 1;
      for (int n = 0; n < k + 1; n++)
        src.flip_bit(k, line, first + 3 * n);
    end
    wait_link_words(40);
    check_error_counts(expected);
  endtask

  function automatic bit align_near(int value, int earlier);
    int d = mark_distance(value, earlier);
    return d >= -1 && d <= 1;
  endfunction

  // MARK AFTER A RESTART
  // The frame line is delayed by 8 UI, so a mark can wait in the aligner
  // for four words. Twelve restarts of every link, one word apart, stop
  // each lane with the mark at every depth. A mark that was cut off by a
  // restart is lost: once MARK shows a mark again, its value must be within
  // one cycle of the value before the restart.
  task automatic align_mark_restarts();
    for (int k = 0; k < LANES; k++) begin
      logic [31:0] data;
      read_reg(k + 1, LANE_MARK, data);
      if (!data[8])
        fail($sformatf("lane %0d MARK 0x%03h has no mark seen before the restarts", k, data));
      align_mark[k] = data[6:0];
    end

    for (int i = 0; i < 12; i++) begin
      int w = align_next_mark(20);
      bit cleared [LANES];
      bit reported [LANES];
      int turn = 0;
      foreach (cleared[k]) begin
        cleared[k] = 0;
        reported[k] = 0;
      end
      wait_word(w + i);
      pulse_resets(0, 4'hF, 32, 0, 0, -1);
      while (now_word() < w + MARK_PERIOD + 30) begin
        int          k = turn % LANES;
        logic [31:0] data;
        turn++;
        read_reg(k + 1, LANE_MARK, data);
        if (!data[8]) begin
          cleared[k] = 1;
        end else if (!reported[k] && (!cleared[k] || !align_near(data[6:0], align_mark[k]))) begin
          fail($sformatf("restart %0d: lane %0d MARK 0x%03h, expected no mark or one within a cycle of %0d",
                         i, k, data[8:0], align_mark[k]));
          reported[k] = 1;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        logic [31:0] data;
        read_reg(k + 1, LANE_MARK, data);
        if (!data[8] || !align_near(data[6:0], align_mark[k]))
          fail($sformatf("restart %0d: lane %0d MARK 0x%03h after the next mark, %0d before the restart",
                         i, k, data[8:0], align_mark[k]));
        align_mark[k] = data[6:0];
      end
    end
  endtask

  // GAPS IN THE WORD STREAM
  // Slow links drain their buffers, so the words come with gaps. A gap is no
  // word: it must neither count as an error nor move the 127th word, so
  // with every mark in place FRAMEERR and the counters stay clear.
  task automatic align_stream_gaps();
    int zero [LANES][24];

    foreach (zero[k, l])
      zero[k][l] = 0;
    void'(open_span(loose_spans, cycle));
    for (int k = 0; k < LANES; k++)
      write(k + 1, LANE_STATUS, 32'h4E);
    for (int l = 0; l < 24; l++)
      write(TARGET_ALL, LANE_ERRCNT0 + l, 32'h0);
    wait_link_words(MARK_PERIOD + 20);
    for (int k = 0; k < LANES; k++)
      rx_trim_ps[k] = 18;
    wait_cycles(1000);
    for (int k = 0; k < LANES; k++)
      rx_trim_ps[k] = 0;
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h0E, 32'h04, "STATUS after the links ran slow");
    check_error_counts(zero);
  endtask

  task automatic align_cases();
    watchdog = cycle + 30000;
    align_pattern_on();
    align_search_window();
    align_search_restart();
    align_search_timeout();
    align_pattern_on();
    align_train_at_end();
    align_slip_sweep();
    align_mark_restarts();
    align_stream_gaps();
  endtask
