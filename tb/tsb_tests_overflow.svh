  // FLAGS AFTER THEIR CLEAR
  // A link that stays fast keeps its buffer overfilled, so a cleared
  // OVERFLOW must show again at the next read. The reads stop 1.5 entries of
  // drift past the flag, since the link side overtakes the read side about
  // two entries past it. A link that stays slow leaves a gap for each entry
  // of drift, and each gap sets UNDERFLOW again after its clear.
  localparam int  CLEAR_TRIM_PS = 2;
  localparam int  CLEAR_DELAY   = 300;     // cycles from OVERFLOW to its first clear
  localparam int  CLEAR_GAP     = 100;     // cycles between clears
  localparam real CLEAR_LAST    = 1.5;     // entries past OVERFLOW
  localparam real GAP_SPACING   = 1.2;     // entries from a clear of UNDERFLOW to the next gap

  task automatic flags_after_clear();
    int          phases [LANES] = '{100, 300, 500, 700};
    int          fast = 0;
    int          slow = 3;
    bit          fast_done = 0;
    bit          slow_done = 0;
    bit          overflow_seen = 0;
    bit          underflow_cleared = 0;
    int          overflow_cycle = 0;
    int          next_clear = 0;
    int          last_clear = 0;
    int          clears = 0;
    real         overflow_drift = 0.0;
    real         cleared_drift = 0.0;
    logic [31:0] status;

    flag_restart(phases);
    for (int k = 0; k < LANES; k++)
      drift_start_ps[k] = rx_offset_ps[k];
    rx_trim_ps[fast] = -CLEAR_TRIM_PS;
    rx_trim_ps[slow] = CLEAR_TRIM_PS;

    while (!fast_done || !slow_done) begin
      real fast_drift = -drift_entries(fast);
      real slow_drift = drift_entries(slow);

      // fast link: the flag, then a clear and a read every CLEAR_GAP cycles
      if (!fast_done && !overflow_seen) begin
        read_reg(fast + 1, LANE_STATUS, status);
        if (status[ST_OVERFLOW]) begin
          overflow_seen = 1;
          overflow_cycle = cycle;
          overflow_drift = fast_drift;
          next_clear = cycle + CLEAR_DELAY;
          note($sformatf("lane %0d OVERFLOW after %0.2f entries of fast drift", fast, fast_drift));
        end else if (fast_drift > OVERFLOW_TO + 0.5) begin
          rx_trim_ps[fast] = 0;
          fast_done = 1;
          fail($sformatf("lane %0d: no OVERFLOW after %0.2f entries of fast drift", fast, fast_drift));
        end
      end else if (!fast_done && fast_drift > overflow_drift + CLEAR_LAST) begin
        rx_trim_ps[fast] = 0;
        fast_done = 1;
        note($sformatf("lane %0d: %0d clears of OVERFLOW, the last %0d cycles after the flag", fast, clears,
                       last_clear - overflow_cycle));
      end else if (!fast_done && cycle >= next_clear) begin
        write(fast + 1, LANE_STATUS, 32'h02);
        read_reg(fast + 1, LANE_STATUS, status);
        clears++;
        last_clear = cycle;
        if (!status[ST_OVERFLOW])
          fail($sformatf("lane %0d STATUS 0x%02h at the read after OVERFLOW was cleared, the link %0.2f entries past the flag and still fast",
                         fast, status[7:0], -drift_entries(fast) - overflow_drift));
        next_clear = cycle + CLEAR_GAP;
      end

      // slow link: the flag, its clear, and the flag again at the next gap
      if (!slow_done) begin
        read_reg(slow + 1, LANE_STATUS, status);
        if (status[ST_OVERFLOW]) begin
          rx_trim_ps[slow] = 0;
          slow_done = 1;
          fail($sformatf("lane %0d STATUS 0x%02h with its link slow", slow, status[7:0]));
        end else if (status[ST_UNDERFLOW] && !underflow_cleared) begin
          write(slow + 1, LANE_STATUS, 32'h04);
          underflow_cleared = 1;
          cleared_drift = drift_entries(slow);
        end else if (status[ST_UNDERFLOW]) begin
          rx_trim_ps[slow] = 0;
          slow_done = 1;
          note($sformatf("lane %0d UNDERFLOW again %0.2f entries of slow drift after its clear", slow,
                         slow_drift - cleared_drift));
        end else if (underflow_cleared ? slow_drift > cleared_drift + GAP_SPACING : slow_drift > UNDERFLOW_TO + 0.5) begin
          rx_trim_ps[slow] = 0;
          slow_done = 1;
          fail($sformatf("lane %0d: no UNDERFLOW after %0.2f entries of slow drift%s", slow, slow_drift,
                         underflow_cleared ? $sformatf(", %0.2f of them since its clear", slow_drift - cleared_drift) : ""));
        end
      end
      wait_cycles(10);
    end

    // both links back at their start phase
    drift_back(4'(1 << fast | 1 << slow));
    flags_kept(4'(1 << fast), 4'(1 << slow));
    check_flags_cleared();

    // The slow link's gaps left its buffer about an entry fuller than at the
    // start, so the links restart before they all drift fast.
    restart_links();

    // every link fast, then every link slow
    drift_links(4'hF, 4'h0);
    drift_back(4'hF);
    flags_kept(4'hF, 4'h0);
    check_flags_cleared();
    drift_links(4'h0, 4'hF);
    drift_back(4'hF);
    flags_kept(4'h0, 4'hF);
    check_flags_cleared();
  endtask

  // STICKY FLAGS AFTER THE DRIFT
  // The links are back at their start phase, so no buffer is overfilled or
  // drained any more and only the sticky bits hold the flags.
  task automatic flags_kept(bit [3:0] fast, bit [3:0] slow);
    for (int k = 0; k < LANES; k++) begin
      string what;
      if (fast[k])
        what = "OVERFLOW before its clear, the fast link back at its start phase";
      else if (slow[k])
        what = "UNDERFLOW before its clear, the slow link back at its start phase";
      else
        continue;
      check_read(k + 1, LANE_STATUS, 32'h06, {29'h0, slow[k], fast[k], 1'b0}, what);
    end
  endtask
