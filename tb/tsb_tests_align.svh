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
      regs.trained(k, slip, phase, unlocked.size() > 0);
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
  // Each pass starts a search with no marks, writes the slips and PHASE by
  // hand so that they differ from its result of 0, and writes TRAIN again
  // 1,008 to 1,014 cycles after the first write. The lanes are read while
  // the second search runs, and checked against the model once all passes
  // are done, since the result's cycle is known only then.
  //
  // The result's cycle is the last offset at which NOLOCK keeps its value.
  // Taking the whole result would look the same as dropping one that came a
  // cycle earlier, so SLIP12 is also written two cycles ahead of each TRAIN
  // write. The result overwrites that write up to its own cycle.
  localparam int ALIGN_END_FIRST  = 1008;
  localparam int ALIGN_END_PASSES = 7;
  localparam int ALIGN_END_LINE   = 12;
  localparam int ALIGN_END_READS  = LINES + 2;

  int          align_end_slip_offset [ALIGN_END_PASSES];
  int          align_end_offset [ALIGN_END_PASSES];
  logic [31:0] align_end_read [ALIGN_END_PASSES][LANES][ALIGN_END_READS];
  int          align_end_reads_done = 0;

  // slip of each line before the result, 1 to 7, and the value written
  // ahead of the TRAIN write
  function automatic int align_end_before(int pass, int line);
    return 1 + (line + 3 * pass) % 7;
  endfunction

  function automatic int align_end_ahead(int pass);
    return 1 + (ALIGN_END_LINE + 3 * pass + 3) % 7;
  endfunction

  // read n of a lane: the slips, PHASE, then STATUS
  function automatic int align_end_index(int n);
    if (n < LINES)
      return LANE_SLIP0 + n;
    return n == LINES ? LANE_PHASE : LANE_STATUS;
  endfunction

  function automatic string align_end_name(int n);
    if (n < LINES)
      return $sformatf("SLIP%0d", n);
    if (n == LINES)
      return "PHASE";
    return "STATUS";
  endfunction

  function automatic int align_read_free(int target, int index);
    int id = push_read(target, index);
    read_info[id].exact = 0;
    return id;
  endfunction

  function automatic void align_end_rule();
    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      src.rule(k, slip, phase);
      regs.trained(k, slip, phase);
    end
  endfunction

  task automatic align_end_pass(int pass);
    int          ids [LANES][ALIGN_END_READS];
    int          first_mark;
    int          kept_mark;
    int          train_edge;
    int          ahead_id;
    int          train_id;
    int          reads_end;
    int          id;
    logic [31:0] data;

    // no marks during the first search or the one the second write starts
    first_mark = align_next_mark(8);
    kept_mark = first_mark + 16 * MARK_PERIOD;
    for (int m = first_mark; m < kept_mark; m += MARK_PERIOD)
      for (int k = 0; k < LANES; k++)
        src.dropped[m * 4 + k] = 1;
    wait_word(first_mark - MARK_PERIOD + 40);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);

    // values before the result
    for (int l = 0; l < LINES; l++)
      void'(push_write(TARGET_ALL, LANE_SLIP0 + l, 32'(align_end_before(pass, l))));
    id = push_write(TARGET_ALL, LANE_PHASE, 32'h1);
    wait_accepted(id);

    // SLIP12, then TRAIN
    wait_until(train_edge + ALIGN_END_FIRST + pass - 4);
    ahead_id = push_write(TARGET_ALL, LANE_SLIP0 + ALIGN_END_LINE, 32'(align_end_ahead(pass)));
    train_id = push_write(TARGET_ALL, LANE_CTRL, 32'h1);
    wait_accepted(train_id);
    align_end_slip_offset[pass] = accepted_edge[ahead_id] - train_edge;
    align_end_offset[pass] = accepted_edge[train_id] - train_edge;
    if (align_end_offset[pass] != ALIGN_END_FIRST + pass)
      fail($sformatf("the TRAIN write of pass %0d was taken %0d cycles after the first, not %0d",
                     pass, align_end_offset[pass], ALIGN_END_FIRST + pass));

    // The reads must end before the new search gives up, since its result
    // would overwrite the values under test.
    for (int k = 0; k < LANES; k++)
      for (int n = 0; n < ALIGN_END_READS; n++)
        ids[k][n] = align_read_free(k + 1, align_end_index(n));
    for (int k = 0; k < LANES; k++)
      for (int n = 0; n < ALIGN_END_READS; n++) begin
        wait_read(ids[k][n], data);
        align_end_read[pass][k][n] = data;
      end
    id = ids[LANES - 1][ALIGN_END_READS - 1];
    reads_end = accepted_edge[id] - accepted_edge[train_id];
    if (reads_end > align_end_reads_done)
      align_end_reads_done = reads_end;
    if (reads_end >= ALIGN_END_FIRST - 10)
      fail($sformatf("the reads of pass %0d ended %0d cycles after its TRAIN write, too close to the new search's end",
                     pass, reads_end));

    // the new search started with the write and gives up in turn
    wait_until(accepted_edge[train_id] + 1020);
    for (int k = 0; k < LANES; k++) begin
      regs.gave_up(k);
      check_read(k + 1, LANE_STATUS, 32'h81, regs.search_status(k),
                 "STATUS once the search started by the second TRAIN write has given up");
    end

    // a search that locks every line clears NOLOCK for the next pass
    wait_word(kept_mark - 30);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_trained(train_edge, 4'hF, 4'h0);
    align_end_rule();
  endtask

  // The model replays one pass of lane k, with the result in the given
  // cycle, and predicts the reads.
  function automatic void align_end_expect(int pass, int k, int result, output logic [31:0] value [ALIGN_END_READS]);
    tsb_regs replay = new();
    int      slip [LINES];
    int      phase;
    int      ahead = align_end_slip_offset[pass];
    int      train = align_end_offset[pass];

    src.rule(k, slip, phase);
    replay.trained(k, slip, phase);
    replay.write(k + 1, LANE_CTRL, 32'h1);
    for (int l = 0; l < LINES; l++)
      replay.write(k + 1, LANE_SLIP0 + l, 32'(align_end_before(pass, l)));
    replay.write(k + 1, LANE_PHASE, 32'h1);
    if (train >= result && result < ahead)
      replay.gave_up(k);
    replay.write(k + 1, LANE_SLIP0 + ALIGN_END_LINE, 32'(align_end_ahead(pass)));
    if (train >= result && result >= ahead)
      replay.gave_up(k, train == result);
    replay.write(k + 1, LANE_CTRL, 32'h1);

    for (int n = 0; n < ALIGN_END_READS; n++)
      if (align_end_index(n) == LANE_STATUS)
        value[n] = replay.search_status(k);
      else
        void'(replay.predict(k + 1, align_end_index(n), value[n]));
  endfunction

  function automatic string align_end_when(int offset, int result);
    if (offset == result)
      return "in the result's cycle";
    if (offset == result - 1)
      return "1 cycle before the result";
    if (offset == result + 1)
      return "1 cycle after the result";
    if (offset < result)
      return $sformatf("%0d cycles before the result", result - offset);
    return $sformatf("%0d cycles after the result", offset - result);
  endfunction

  function automatic void align_end_check();
    for (int k = 0; k < LANES; k++) begin
      int result = -1;
      int changes = 0;

      // the result's cycle from NOLOCK
      for (int p = 0; p < ALIGN_END_PASSES; p++) begin
        bit nolock = align_end_read[p][k][LINES + 1][ST_NOLOCK];
        if (p > 0 && nolock != align_end_read[p - 1][k][LINES + 1][ST_NOLOCK])
          changes++;
        if (!nolock)
          result = align_end_offset[p];
      end
      if (changes != 1 || align_end_read[0][k][LINES + 1][ST_NOLOCK]) begin
        fail($sformatf("lane %0d: NOLOCK does not rise exactly once over TRAIN writes %0d to %0d cycles after the first",
                       k, align_end_offset[0], align_end_offset[ALIGN_END_PASSES - 1]));
        continue;
      end
      if (result < align_end_offset[2] || result > align_end_offset[ALIGN_END_PASSES - 3])
        fail($sformatf("lane %0d: the result came %0d cycles after the TRAIN write, too near the end of the offsets %0d to %0d",
                       k, result, align_end_offset[0], align_end_offset[ALIGN_END_PASSES - 1]));
      note($sformatf("lane %0d: a search that gave up wrote its result %0d cycles after its TRAIN write", k, result));

      for (int p = 0; p < ALIGN_END_PASSES; p++) begin
        logic [31:0] expected [ALIGN_END_READS];
        int          wrong = 0;
        int          first = -1;
        align_end_expect(p, k, result, expected);
        for (int n = 0; n < ALIGN_END_READS; n++) begin
          logic [31:0] mask = align_end_index(n) == LANE_STATUS ? 32'h81 : 32'hFFFF_FFFF;
          if ((align_end_read[p][k][n] & mask) !== expected[n]) begin
            wrong++;
            if (first < 0)
              first = n;
          end
        end
        if (wrong > 0) begin
          string why = "";
          if (align_end_offset[p] == result)
            why = ", the result must be dropped";
          fail($sformatf("lane %0d, TRAIN write %s: %0d of %0d registers wrong, first %s reads 0x%0h, expected 0x%0h%s",
                         k, align_end_when(align_end_offset[p], result), wrong, ALIGN_END_READS,
                         align_end_name(first), align_end_read[p][k][first] & (first == LINES + 1 ? 32'h81 : 32'hFFFF_FFFF),
                         expected[first], why));
        end
      end
    end
    note($sformatf("the reads after a TRAIN write ended at most %0d cycles after it", align_end_reads_done));
  endfunction

  task automatic align_train_at_end();
    int train_edge;

    align_search_skews(5);
    wait_link_words(MARK_PERIOD + 20);
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_trained(train_edge, 4'hF, 4'h0);
    align_end_rule();
    for (int p = 0; p < ALIGN_END_PASSES; p++)
      align_end_pass(p);
    align_end_check();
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
    watchdog = cycle + 36000;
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
