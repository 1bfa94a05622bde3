  // CORE RESET AFTER A REORDER OR WIRING CHANGE
  // A core reset drops about 1,024 words from the pre-trigger line, and
  // end_epoch rebuilds their triggers from the words the links sent. Each
  // case writes REORDER and changes the links' wiring a chosen number of
  // cycles before the reset, so that the rebuilt words cross both changes.
  int epoch_pending = 0;            // triggers rebuilt by end_epoch
  int epoch_near = 0;               // of those, on words that either map may give

  // Three words in four carry one low and one high sample in the same group
  // of four. Engine A fires on such a word when the low comes first or when
  // it enters the word armed, so the phase order decides which words fire.
  task automatic epoch_fill(int w0, int w1);
    for (int w = w0; w < w1; w++) begin
      int group = $urandom % 4;
      int low = $urandom % 4;
      int high = (low + 1 + $urandom % 3) % 4;
      for (int m = 0; m < 16; m++)
        src.set_sample(w, m, 1800 + int'($urandom % 400));
      if ($urandom % 4 != 0) begin
        src.set_sample(w, 4 * group + low, 400);
        src.set_sample(w, 4 * group + high, 3600);
      end
    end
    src.clear_cache();
  endtask

  task automatic epoch_start(logic [7:0] map);
    bring_up(0, 0, 0);
    write(TARGET_TOP, TOP_REORDER, {24'b0, map});
    load_stamp(64'h0000_0044_0000_0000);
    set_engines(1200, 2800, 0, 2800, 1200, 1);
    set_holdoff(0);
    set_ctrl(1, 0);
  endtask

  task automatic epoch_case(int reorder_distance, int wiring_distance, logic [7:0] map, logic [7:0] wiring);
    int edge_index;
    int r;
    int wiring_word;
    int wiring_cycle;
    int pending = 0;
    int near = 0;

    wait_until(deskew_edge + SMP_LATENCY + 80);
    if (!locked) begin
      fail("smp_data not locked before the core reset of an epoch case");
      return;
    end

    // wiring first, timed from the planned REORDER write
    r = cycle + (wiring_distance > reorder_distance ? wiring_distance : reorder_distance) + 120;
    wiring_word = r - wiring_distance - lock_offset + SMP_LATENCY;
    src.set_wiring(wiring_word, wiring);
    wait_until(r - reorder_distance - 3);
    write_reg(TARGET_TOP, TOP_REORDER, {24'b0, map}, edge_index);
    r = edge_index + reorder_distance;
    wiring_cycle = wiring_word + lock_offset - SMP_LATENCY;
    wait_until(r - 1);

    foreach (trigger_cycles[i])
      if (trigger_cycles[i] > checked_to) begin
        pending++;
        if (trigger_cycles[i] - TRIG_LATENCY >= edge_index - 4 && trigger_cycles[i] - TRIG_LATENCY < edge_index + 20)
          near++;
      end
    epoch_pending += pending;
    epoch_near += near;
    note($sformatf("core reset %0d cycles after REORDER 0x%02h and %0d after wiring 0x%02h, %0d triggers pending, %0d near the write",
                   r - edge_index, map, r - wiring_cycle, wiring, pending, near));
    pulse_resets(1, 4'h0, 32, 0, 0, -1);
    epoch_start(wiring);
  endtask

  task automatic epoch_cases();
    watchdog = cycle + 20000;
    epoch_fill(now_word() + 5, WORDS);
    pulse_resets(1, 4'h0, 32, 0, 0, -1);
    epoch_start(src.wiring[now_word()]);
    epoch_case(2, 600, 8'h1B, 8'h1B);
    epoch_case(6, 300, 8'h4E, 8'hB1);
    epoch_case(10, 1000, 8'hE4, 8'h4E);
    epoch_case(14, 40, 8'h1B, 8'hE4);
    epoch_case(18, 8, 8'hB1, 8'h1B);
    epoch_case(24, 16, 8'hE4, 8'hB1);
    epoch_case(100, 24, 8'h4E, 8'h4E);
    epoch_case(1000, 120, 8'h1B, 8'hE4);
    wait_until(deskew_edge + SMP_LATENCY + 80);
    note($sformatf("%0d triggers rebuilt after core resets, %0d near a REORDER write", epoch_pending, epoch_near));
    require(epoch_near, 8, "triggers near a REORDER write before a core reset");
  endtask
