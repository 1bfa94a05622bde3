  // LANE REGISTER READ-BACK
  // Each round writes every RW field of every lane with its own value, then
  // reads them all back, so that a write that misses its register or lands
  // on another one shows. The second round writes the complements and the
  // third the values from before, so every bit is written both ways.
  function automatic logic [31:0] lane_pattern(int k, int index);
    logic [31:0] value = 32'h6C8E_9CF5 ^ (32'(index) * 32'h9E37_79B9) ^ (32'(k) * 32'h85EB_CA6B);
    return value ^ (value >> 13);
  endfunction

  task automatic write_lane_fields(int round, ref logic [31:0] saved [LANES][40], input int fields [$]);
    for (int k = 0; k < LANES; k++)
      foreach (fields[i]) begin
        logic [31:0] value = lane_pattern(k, fields[i]);
        if (round == 1)
          value = ~value;
        if (round == 2)
          value = saved[k][i];
        // bit 0 of CTRL would start a search
        if (fields[i] == LANE_CTRL)
          value[0] = 1'b0;
        write(k + 1, fields[i], value);
      end
  endtask

  task automatic read_lane_fields(int round, int fields [$]);
    int          last = 0;
    int          errors_before = errors;
    logic [31:0] data;
    for (int k = 0; k < LANES; k++)
      foreach (fields[i])
        if (fields[i] == LANE_CTRL)
          check_read(k + 1, LANE_CTRL, 32'hFFFF_FFFF, regs.lane[k][LANE_CTRL] & 32'h2, "lane CTRL.CHECK");
        else
          last = push_read(k + 1, fields[i]);
    wait_read(last, data);
    if (errors != errors_before)
      note($sformatf("the failed reads were of read-back round %0d", round));
  endtask

  task automatic check_lane_registers();
    int          fields [$] = '{LANE_CTRL, LANE_DESKEW, LANE_GAIN, LANE_OFFSET, LANE_PHASE};
    logic [31:0] saved [LANES][40];
    for (int t = 0; t < 4; t++)
      fields.push_back(LANE_THRESH0 + t);
    for (int l = 0; l < LINES; l++)
      fields.push_back(LANE_SLIP0 + l);
    for (int k = 0; k < LANES; k++)
      foreach (fields[i])
        saved[k][i] = regs.lane[k][fields[i]];
    for (int round = 0; round < 3; round++) begin
      write_lane_fields(round, saved, fields);
      read_lane_fields(round, fields);
    end
  endtask

  // FRAME CHECK START
  // Called where no search and no SLIP or PHASE write has come since the last
  // core reset. Each lane then gets a different first alignment write, each
  // of its own value: a data line's SLIP, PHASE, the frame line's SLIP, or
  // none. The check must run from the next mark in exactly the lanes that
  // were written, and a missing mark after it sets FRAMEERR there alone.
  task automatic check_frame_start(int variant);
    int w;
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h08, 32'h00, "FRAMEERR before any alignment write");

    for (int k = 0; k < LANES; k++) begin
      int slip [LINES];
      int phase;
      src.rule(k, slip, phase);
      case ((k + variant) % 4)
        0: write(k + 1, LANE_SLIP0 + 5 + 3 * k, slip[5 + 3 * k]);
        1: write(k + 1, LANE_PHASE, phase);
        2: write(k + 1, LANE_SLIP0 + FRAME_LINE, slip[FRAME_LINE]);
        default: ;
      endcase
    end

    // one mark to lock on, then the next one missing
    w = ((now_word() + 20 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD + MARK_PERIOD;
    for (int k = 0; k < LANES; k++)
      src.dropped[w * 4 + k] = 1;
    wait_word(w - 70);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h08, 32'h00, "FRAMEERR after an alignment write of the same value");
    wait_word(w + 30);
    for (int k = 0; k < LANES; k++) begin
      string written;
      case ((k + variant) % 4)
        0: written = "a data line's SLIP";
        1: written = "PHASE";
        2: written = "the frame line's SLIP";
        default: written = "nothing";
      endcase
      check_read(k + 1, LANE_STATUS, 32'h08, (k + variant) % 4 == 3 ? 32'h00 : 32'h08,
                 {"FRAMEERR after a missing mark, ", written, " written first"});
    end
    clear_frame_errors();
    wait_word(w + MARK_PERIOD + 40);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h08, 32'h00, "FRAMEERR after its clear and a mark in place");
  endtask

  // ERROR COUNTS PAST EIGHT BITS
  // Sample words whose line bits are the training pattern, or its complement,
  // so that every data line of every lane counts two errors a word while
  // the complement is sent. The counts stop at 0x55AA and 0xAA54, which set
  // and clear every bit above the low byte, and the last stretch sends 64
  // errors more than the counter holds, so it must read 0xFFFF.
  function automatic void fill_pattern(int w0, int w1, bit inverted);
    for (int w = w0; w < w1 && w < WORDS; w++) begin
      logic        even = src.prbs[(2 * w) % MARK_PERIOD] ^ inverted;
      logic        odd = src.prbs[(2 * w + 1) % MARK_PERIOD] ^ inverted;
      logic [11:0] value = (even ? 12'h555 : 12'h000) | (odd ? 12'hAAA : 12'h000);
      src.wave[w] = {16{value}};
    end
    src.clear_cache();
  endfunction

  task automatic check_error_saturation();
    int stops [3] = '{32'h55AA, 32'hAA54, 32'h1_0040};
    int total = 0;
    int train_edge;
    int w;
    int expected [LANES][24];

    if (watchdog < cycle + 45000)
      watchdog = cycle + 45000;
    w = now_word() + 20;
    fill_pattern(w, w + 36000, 0);
    wait_word(w + 10);

    // A new search clears the counters. NOLOCK keeps the last search's
    // value until this one ends, then reads 0 on every lane.
    write_reg(TARGET_ALL, LANE_CTRL, 32'h1, train_edge);
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h81, k == 3 ? 32'h80 : 32'h00, "TRAINED and NOLOCK during a new search");
    wait_trained(train_edge, 4'hF, 4'h0);
    write(TARGET_ALL, LANE_CTRL, 32'h2);

    foreach (stops[s]) begin
      int words = (stops[s] - total) / 2;
      // the first stretch starts after a mark, which the check locks on
      if (s == 0)
        w = ((now_word() + 20 + MARK_PERIOD - 1) / MARK_PERIOD) * MARK_PERIOD + 10;
      else
        w = now_word() + 20;
      fill_pattern(w, w + words, 1);
      wait_word(w + words + 30);
      total = stops[s];
      foreach (expected[k, l])
        expected[k][l] = total > 32'hFFFF ? 32'hFFFF : total;
      check_error_counts(expected);
    end
    write(TARGET_ALL, LANE_CTRL, 32'h0);
  endtask
