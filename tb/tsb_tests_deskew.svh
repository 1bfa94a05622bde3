  // MARK AGAINST THE CORE RESET
  // The frame counters restart at the release of every core reset, so each
  // MARK follows the arrival of its mark counted from that release. The first
  // reading of a run sets each lane's reference, and every later reading must
  // agree with it within the cycle that a restart may move a lane.
  real mark_phase_reference [LANES];
  bit  mark_phase_known = 0;

  function automatic real mark_phase(int k);
    real phase = real'(mark_value[k] + release_cycle) - arrival(k);
    return phase - real'(MARK_PERIOD) * $floor(phase / real'(MARK_PERIOD));
  endfunction

  function automatic void check_mark_phase();
    for (int k = 0; k < LANES; k++) begin
      real offset;
      if (!mark_phase_known)
        mark_phase_reference[k] = mark_phase(k);
      offset = mark_phase(k) - mark_phase_reference[k];
      if (offset > real'(MARK_PERIOD) / 2.0)
        offset -= real'(MARK_PERIOD);
      if (offset < -real'(MARK_PERIOD) / 2.0)
        offset += real'(MARK_PERIOD);
      if (offset > 1.5 || offset < -1.5)
        fail($sformatf("lane %0d MARK %0d is %0.2f cycles off the count from the core reset released in cycle %0d",
                       k, mark_value[k], offset, release_cycle));
    end
    mark_phase_known = 1;
  endfunction

  // HOLD AFTER A RESTART
  // The read side sees a receive-side reset within 8 core cycles and sets
  // HOLD, and sample_valid is low from the next cycle on. Every word from
  // then until the lane's next DESKEW write is therefore invalid, including
  // the words that were already in the deskew line.
  localparam int RESTART_HOLD = 9;

  int restart_holds [LANES][$];         // open held spans, by lane

  for (genvar k = 0; k < LANES; k++) begin : restart_watch
    always @(negedge rx_rst_n[k])
      if (core_rst_n === 1'b1 && !core_in_reset)
        restart_holds[k].push_back(open_span(held_spans, cycle + RESTART_HOLD));
  end

  // A core reset replaces every span.
  always @(negedge core_rst_n)
    foreach (restart_holds[k])
      restart_holds[k].delete();

  function automatic void deskew_written(int target, int index, int edge_index);
    if (index != LANE_DESKEW)
      return;
    for (int k = 0; k < LANES; k++)
      if (target == k + 1 || target == TARGET_ALL) begin
        foreach (restart_holds[k][i])
          close_span(held_spans, restart_holds[k][i], edge_index + 1);
        restart_holds[k].delete();
      end
  endfunction

  // DESKEW ABOVE THE DEPTH
  // Every value from DESKEW_DEPTH + 1 to 63 must act as DESKEW_DEPTH, so the
  // lanes stay aligned. The writes to the lanes at full depth may lose or
  // repeat words for up to DESKEW_DEPTH cycles, and the words after that are
  // checked. Random data gives a candidate in almost every word, so a holdoff
  // keeps the triggers sparse. Each read response goes ahead of the queued
  // records, and a trigger in every word would fill the queue.
  task automatic above_depth_values();
    set_holdoff(3);
    src.fill_random(now_word() + 5, now_word() + 110 * (64 - DESKEW_DEPTH), 0, 4095);
    for (int value = DESKEW_DEPTH + 1; value < 64; value++) begin
      int loose = open_span(loose_spans, cycle - 4);
      for (int k = 0; k < LANES; k++)
        if (deskew_value[k] == DESKEW_DEPTH)
          write_reg(k + 1, LANE_DESKEW, value, deskew_edge);
      close_span(loose_spans, loose, deskew_edge + 64);
      for (int k = 0; k < LANES; k++)
        if (deskew_value[k] == DESKEW_DEPTH)
          check_read(k + 1, LANE_DESKEW, 32'hFFFF_FFFF, value, "DESKEW above the depth");
      wait_until(deskew_edge + 64 + 24);
    end
  endtask

  // The lanes that were not at full depth get there after a core reset in
  // which link 2 becomes the latest by the whole depth.
  task automatic deskew_above_depth();
    above_depth_values();
    fork
      pulse_resets(1, 4'hF, 32, 0, 0, -1);
      begin
        wait_cycles(4);
        links_delays(0, 0, DESKEW_DEPTH, 0);
      end
    join
    bring_up(0, 0, 0);
    for (int k = 0; k < LANES; k++)
      if (deskew_value[k] != (k == 2 ? 0 : DESKEW_DEPTH))
        fail($sformatf("lane %0d DESKEW %0d with link 2 the latest by %0d cycles", k, deskew_value[k], DESKEW_DEPTH));
    load_stamp(64'h0000_0043_0000_0000);
    set_engines(1200, 2800, 0, 2900, 1300, 1);
    set_ctrl(1, 2);
    above_depth_values();
  endtask
