  // MARK AFTER A CHANGE OF ALIGNMENT
  // A search's result and every SLIP or PHASE write clear MARK[8], and the
  // marks of the two words after the change are not taken, since they may
  // still come from the old alignment. MARK[8] is set again by the first
  // mark of the new alignment. A MARK left over from the old alignment would
  // give a DESKEW that is off by the move.
  localparam int MARK_RETURN = MARK_PERIOD + 24;   // change to the read that shows a fresh mark

  // Cycles by which a MARK count misses the run's reference (see
  // check_mark_phase), taken for the links' present skews.
  function automatic real mark_offset(int k, int count);
    real phase = real'(count + release_cycle) - arrival(k);
    real offset;
    phase = phase - real'(MARK_PERIOD) * $floor(phase / real'(MARK_PERIOD));
    offset = phase - mark_phase_reference[k];
    if (offset > real'(MARK_PERIOD) / 2.0)
      offset -= real'(MARK_PERIOD);
    if (offset < -real'(MARK_PERIOD) / 2.0)
      offset += real'(MARK_PERIOD);
    return offset;
  endfunction

  // Read MARK of the lanes in turn until each shows a mark. Every count shown
  // must fit the alignment set at edge from.
  task automatic wait_fresh_marks(bit [3:0] lanes, int from, string what);
    bit [3:0] left = lanes;
    while (left != 0)
      for (int k = 0; k < LANES; k++) begin
        logic [31:0] data;
        int          id;
        if (!left[k])
          continue;
        id = push_read(k + 1, LANE_MARK);
        wait_read(id, data);
        if (data[8]) begin
          real offset = mark_offset(k, data[6:0]);
          left[k] = 0;
          if (offset > 1.5 || offset < -1.5)
            fail($sformatf("%s: lane %0d MARK 0x%03h %0d cycles after the change, %0.2f cycles off the new alignment",
                           what, k, data[8:0], accepted_edge[id] - from, offset));
        end else if (accepted_edge[id] > from + MARK_RETURN) begin
          left[k] = 0;
          fail($sformatf("%s: lane %0d MARK[8] still clear %0d cycles after the change", what, k,
                         accepted_edge[id] - from));
        end
      end
  endtask

  // One SLIP or PHASE write to lane k, 40 words after a mark has reached
  // every lane. No mark can arrive before the first read after the write,
  // so that read must find MARK[8] clear, and the next mark must give count.
  task automatic mark_after_write(int k, int index, int value, int count, string what);
    logic [31:0] data;
    int          edge_index;
    int          id;

    wait_mark();
    write_reg(k + 1, index, value, edge_index);
    id = push_read(k + 1, LANE_MARK);
    wait_read(id, data);
    if (data[8])
      fail($sformatf("lane %0d MARK 0x%03h %0d cycles after %s, before any mark of the new alignment",
                     k, data[8:0], accepted_edge[id] - edge_index, what));
    while (!data[8] && accepted_edge[id] <= edge_index + MARK_RETURN) begin
      id = push_read(k + 1, LANE_MARK);
      wait_read(id, data);
    end
    if (!data[8])
      fail($sformatf("lane %0d MARK[8] still clear %0d cycles after %s", k, accepted_edge[id] - edge_index, what));
    else if (data[6:0] != count)
      fail($sformatf("lane %0d MARK %0d at the first mark after %s, %0d expected", k, data[6:0], what, count));
  endtask

  // Lane 1's frame line is 7 UI ahead of data line 5 and its other lines
  // are 0 to 7 UI late, so its search sets the frame's slip to 7 and PHASE
  // to 1, and moves the aligned mark four words later. The other links have
  // no skew. Software brings the lanes up as soon as lane 1 is trained.
  task automatic mark_after_alignment();
    int train_edge;
    int trained_edge;
    int w;

    if (watchdog < cycle + 8000)
      watchdog = cycle + 8000;
    for (int k = 0; k < LANES; k++)
      for (int l = 0; l < LINES; l++)
        src.skew[k][l] = 0;
    for (int l = 0; l < 24; l++)
      src.skew[1][l] = $urandom_range(7, 0);
    src.skew[1][5] = 7;
    w = now_word() + 4;
    for (int k = 0; k < LANES; k++)
      src.set_training(k, w, WORDS, 1);
    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    wait_command_ready();

    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    wait_trained(train_edge, 4'h2, 4'h0);
    trained_edge = cycle;

    // sample data, then step 3 of the bring-up
    w = now_word() + 4;
    for (int k = 0; k < LANES; k++)
      src.set_training(k, w, WORDS, 0);
    src.fill_random(w, w + 4000, 0, 4095);
    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      src.rule(k, slip, phase);
      regs.trained(k, slip, phase);
      check_read(k + 1, LANE_STATUS, 32'h81, 32'h01, "TRAINED and NOLOCK after lane 1's search");
    end
    wait_fresh_marks(4'hF, trained_edge, "MARK after a search that moved lane 1's mark");
    read_marks();
    write_deskew(4'hF, 0);
    close_span(held_spans, 0, deskew_edge + 1);
    close_span(loose_spans, 0, deskew_edge + 64);

    // The frame's slip moves the mark a word earlier and back. The data
    // lines keep their slips, so the words on smp_data stay in order.
    mark_after_write(1, LANE_SLIP0 + FRAME_LINE, 5, (mark_value[1] + MARK_PERIOD - 1) % MARK_PERIOD,
                     "a SLIP24 write from 7 to 5");
    mark_after_write(1, LANE_SLIP0 + FRAME_LINE, 7, mark_value[1], "a SLIP24 write from 5 to 7");
    mark_after_write(1, LANE_PHASE, 1, mark_value[1], "a PHASE write of its own value");
    write(2, LANE_STATUS, 32'h08);
  endtask
