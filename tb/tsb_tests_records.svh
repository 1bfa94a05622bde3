  // RECORD OUTPUT WITH REC_READY LOW
  int lost_expected = 0;                // LOST as the drops so far give it

  function automatic int trigger_records_since(int first);
    int count = 0;
    for (int i = first; i < record_kinds.size(); i++)
      if (record_kinds[i] == KIND_TRIGGER)
        count++;
    return count;
  endfunction

  // The output is free, so the next record must be offered whatever
  // rec_ready does.
  task automatic expect_offer(string what);
    int start = cycle;
    while (rec_valid !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > 64) begin
        fail($sformatf("%s: rec_valid still low %0d cycles later with the output free and rec_ready low",
                       what, cycle - start));
        return;
      end
    end
  endtask

  task automatic expect_output_free(string what);
    wait_cycles(2);
    if (rec_valid !== 1'b0 || rec_ready !== 1'b0)
      fail($sformatf("%s: the test needs a free output and rec_ready low (rec_valid %b rec_ready %b)",
                     what, rec_valid, rec_ready));
  endtask

  // COMMANDS BEHIND A WAITING READ
  // The read in the output is not taken and the next read waits in the
  // response register, so a third read header waits in the decoder and the
  // word right behind it goes to the skid buffer's spare entry.
  task automatic behind_waiting_read(int kind, int hold);
    int ids [$];
    int read_edge_index;
    int write_id = 0;
    logic [31:0] data;
    string what = $sformatf("command kind %0d behind a waiting read, held %0d cycles", kind, hold);

    ready_mode = READY_LOW;
    expect_output_free(what);
    ids.push_back(push_read(TARGET_TOP, TOP_REORDER));
    expect_offer("read response");
    ids.push_back(push_read(TARGET_TOP, TOP_ID));
    wait_accepted(ids[$]);
    wait_cycles(4);

    ids.push_back(push_read(2, LANE_GAIN));
    case (kind)
      0: begin
        cfg.prepare(TARGET_TOP, TOP_HOLDOFF, 32'h0024_1357);
        write_id = push_write(TARGET_TOP, TOP_HOLDOFF, 32'h0024_1357);
      end
      1: begin
        cfg.prepare(3, LANE_GAIN, 32'h4000 + 32'd5);
        write_id = push_write(3, LANE_GAIN, 32'h4000 + 32'd5);
      end
      2: ids.push_back(push_read(2, LANE_OFFSET));
      default: begin
        command_q.push_back('{word: 32'h0000_0102, id: 0, is_read: 0});
        command_q.push_back('{word: 32'hC000_0205, id: 0, is_read: 0});
      end
    endcase

    // The word behind the read is presented in the cycle after the read's
    // edge, and cmd_ready must still be high then.
    wait_accepted(ids[2]);
    read_edge_index = accepted_edge[ids[2]];
    wait_until(read_edge_index);
    if (cycle != read_edge_index || cmd_ready !== 1'b1)
      fail($sformatf("%s: the stimulus did not fill the spare entry (read taken at edge %0d)", what,
                     read_edge_index));
    wait_cycles(hold);

    ready_mode = READY_HIGH;
    foreach (ids[i])
      wait_read(ids[i], data);
    if (write_id != 0) begin
      wait_accepted(write_id);
      cfg.commit(accepted_edge[write_id]);
    end
    probe(TARGET_TOP, TOP_HOLDOFF);
    probe(1, LANE_GAIN);
    probe(3, LANE_GAIN);
    probe(1, LANE_DESKEW);
    probe(2, LANE_OFFSET);
  endtask

  // Each kind of header waits in the spare entry for an even and an odd
  // number of cycles. The writes before each case leave another register as
  // the last one written.
  task automatic commands_behind_read();
    for (int hold = 12; hold < 14; hold++) begin
      write(1, LANE_GAIN, regs.lane[0][LANE_GAIN]);
      behind_waiting_read(0, hold);
      behind_waiting_read(1, hold);
      behind_waiting_read(2, hold);
      behind_waiting_read(3, hold);
    end
    write(3, LANE_GAIN, 32'h4000);
    set_holdoff(0);
    ready_mode = READY_HIGH;
  endtask

  // QUEUE FILLED FROM AN IDLE OUTPUT
  // Every word of the burst gives one trigger, as the flat level before it
  // keeps engine A armed. With rec_ready low from an idle output the first
  // 65 records wait and the rest are dropped and counted in LOST. A write of
  // LOST at clear_after triggers clears the count in the middle of the drops.
  task automatic burst_from_idle(int words, int clear_after, string what);
    int w = now_word() + 30;
    int first_kind = record_kinds.size();
    int pulses [$];
    int loss;
    int clear_id = 0;
    int clear_edge = -1;
    int kept;
    int drops;
    int least, most;
    logic [31:0] data;

    src.fill_flat(now_word() + 10, w, 500);
    src.fill_square(w, w + words, 500, 3500, 16, 8);
    src.fill_flat(w + words, WORDS, 500);
    ready_mode = READY_LOW;
    expect_output_free(what);
    loss = open_span(loss_spans, cycle);
    if (watchdog < cycle + words + 3000)
      watchdog = cycle + words + 3000;

    while (now_word() < w + words + 120) begin
      @(negedge core_clk);
      if (trig_out === 1'b1)
        pulses.push_back(cycle);
      if (clear_after > 0 && clear_id == 0 && pulses.size() == clear_after)
        clear_id = push_write(TARGET_TOP, TOP_LOST, 32'h0);
      if (clear_id != 0 && clear_edge < 0 && accepted_edge.exists(clear_id))
        clear_edge = accepted_edge[clear_id];
    end
    if (clear_after > 0 && clear_edge < 0)
      fail($sformatf("%s: the LOST write was not taken", what));

    ready_mode = READY_HIGH;
    kept = pulses.size() < QUEUE_DEPTH + 1 ? pulses.size() : QUEUE_DEPTH + 1;
    drops = pulses.size() - kept;
    for (int i = 0; i < 400 && trigger_records_since(first_kind) < kept; i++)
      @(negedge core_clk);
    wait_cycles(20);
    close_span(loss_spans, loss, cycle);
    if (trigger_records_since(first_kind) != kept)
      fail($sformatf("%s: %0d trigger records sent for %0d triggers, expected %0d", what,
                     trigger_records_since(first_kind), pulses.size(), kept));

    if (clear_after > 0) begin
      // The clear is in force within a few cycles of its data word, and each
      // drop comes a few cycles after its trigger.
      least = 0;
      most = 0;
      foreach (pulses[i]) begin
        if (i >= kept && pulses[i] >= clear_edge + 16)
          least++;
        if (i >= kept && pulses[i] >= clear_edge - 16)
          most++;
      end
      read_reg(TARGET_TOP, TOP_LOST, data);
      if (data < least || data > most)
        fail($sformatf("%s: LOST reads %0d, the drops after its clear at edge %0d give %0d to %0d", what,
                       data, clear_edge, least, most));
      if (least < 32768)
        fail($sformatf("%s: stimulus gave %0d drops after the clear, at least 32,768 needed", what, least));
      lost_expected = data;
    end else begin
      lost_expected += drops;
      check_read(TARGET_TOP, TOP_LOST, 32'hFFFF_FFFF, lost_expected, what);
    end
    note($sformatf("%s: %0d triggers, %0d records kept, LOST %0d", what, pulses.size(), kept, lost_expected));
  endtask

  // LOST is read after one drop, after three, and after a count past bit 15
  // that a clear starts in the middle of the drops.
  task automatic lost_counts();
    set_holdoff(0);
    set_ctrl(1, 0);
    write(TARGET_TOP, TOP_LOST, 32'h0);
    lost_expected = 0;
    burst_from_idle(QUEUE_DEPTH + 2, 0, "one drop");
    burst_from_idle(QUEUE_DEPTH + 3, 0, "two more drops");
    if (lost_expected != 3)
      fail($sformatf("stimulus gave LOST %0d, the test needs 3", lost_expected));
    burst_from_idle(QUEUE_DEPTH + 1 + 32768 + 400, 300, "drops past 32,768");
    set_ctrl(0, 0);
    if (watchdog < cycle + 3000)
      watchdog = cycle + 3000;
  endtask

  // FIRST RECORD AFTER A CORE RESET
  // No read is made between the reset and the first trigger, so the first
  // record on the stream is a trigger record. The lanes are brought up with
  // the DESKEW values of the last bring-up, since the reset is the same and
  // the links have not changed. The marks are read afterwards to confirm
  // those values.
  task automatic first_record_after_reset();
    int used [LANES];
    int first_kind;
    int w;

    foreach (used[k])
      used[k] = deskew_value[k];
    if (watchdog < cycle + 6000)
      watchdog = cycle + 6000;
    ready_mode = READY_HIGH;
    pulse_resets(1, 4'hF, 32, 0, 0, -1);
    first_kind = record_kinds.size();
    wait_command_ready();
    wait_mark();
    write_deskew(4'hF, 0);
    close_span(held_spans, 0, deskew_edge + 1);
    close_span(loose_spans, 0, deskew_edge + 64);
    load_stamp(64'h0000_0031_0000_0000);
    set_engines(1000, 2000, 0, 4095, 4095, 0);
    w = now_word() + 20;
    src.fill_flat(now_word() + 10, w, 500);
    src.fill_square(w, w + 40, 500, 3500, 16, 8);
    src.fill_flat(w + 40, WORDS, 500);
    set_ctrl(1, 0);
    for (int i = 0; i < 400 && record_kinds.size() == first_kind; i++)
      @(negedge core_clk);
    if (record_kinds.size() == first_kind)
      fail("no record after the core reset");
    else if (record_kinds[first_kind] != KIND_TRIGGER)
      fail($sformatf("the first record after the core reset has kind %0h, no read was made",
                     record_kinds[first_kind]));
    wait_word(w + 60);
    set_ctrl(0, 0);

    read_marks();
    foreach (used[k])
      if (deskew_value[k] != used[k])
        fail($sformatf("lane %0d: the marks after the core reset give DESKEW %0d, the bring-up used %0d",
                       k, deskew_value[k], used[k]));
  endtask
