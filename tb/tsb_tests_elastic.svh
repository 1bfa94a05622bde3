  // ELASTIC BUFFER FLAGS AND RESTARTS
  // Bring the drifted links back to the phase they started from. An
  // overflowed buffer keeps its pointers in step, and a drained one loses
  // only the few cycles of drift between its flag and the trim's end, so
  // each buffer then runs with its start margin again.
  task automatic drift_back(bit [3:0] lanes);
    bit [3:0] left = lanes;
    bit       ahead [LANES];

    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        ahead[k] = rx_offset_ps[k] > drift_start_ps[k];
        rx_trim_ps[k] = ahead[k] ? -DRIFT_PS : DRIFT_PS;
      end
    while (left != 0) begin
      @(negedge core_clk);
      for (int k = 0; k < LANES; k++)
        if (left[k] && (ahead[k] ? rx_offset_ps[k] <= drift_start_ps[k] : rx_offset_ps[k] >= drift_start_ps[k])) begin
          rx_trim_ps[k] = 0;
          left[k] = 0;
        end
    end
  endtask

  // Cleared flags stay clear once the margin is back, since neither fault
  // occurs any more.
  task automatic check_flags_cleared();
    for (int k = 0; k < LANES; k++)
      write(k + 1, LANE_STATUS, 32'h06);
    for (int pass = 0; pass < 2; pass++) begin
      wait_cycles(MARK_PERIOD);
      for (int k = 0; k < LANES; k++)
        check_read(k + 1, LANE_STATUS, 32'h16, 32'h10, "OVERFLOW and UNDERFLOW after their clear, the link back at its start phase");
    end
  endtask

  task automatic restart_links();
    pulse_resets(0, 4'hF, 32, 0, 0, -1);
    wait_cycles(60);
    for (int k = 0; k < LANES; k++)
      write(k + 1, LANE_STATUS, 32'h4E);
  endtask

  // FLAG WINDOW
  // Each link drifts slowly until its buffer has drained and then the other
  // way until it overflows. The read side finds the buffer empty with 2 to 3
  // entries still in flight, and the link side finds it full with 2 to 3
  // entries already read, so the two flags lie 2 to 4 entries of drift
  // apart at any phase. A slow trim and a poll of every lane in turn keep
  // each flag's position within a tenth of an entry.
  localparam int WINDOW_TRIM_PS = 4;

  task automatic check_flag_window();
    bit [3:0]    left = 4'hF;
    bit          drained [LANES];
    int          drained_ps [LANES];
    real         width;
    logic [31:0] status;

    for (int k = 0; k < LANES; k++) begin
      drift_start_ps[k] = rx_offset_ps[k];
      drained[k] = 0;
      rx_trim_ps[k] = WINDOW_TRIM_PS;
    end
    while (left != 0)
      for (int k = 0; k < LANES; k++) begin
        if (!left[k])
          continue;
        read_reg(k + 1, LANE_STATUS, status);
        if (!drained[k] && status[ST_UNDERFLOW]) begin
          drained[k] = 1;
          drained_ps[k] = rx_offset_ps[k];
          rx_trim_ps[k] = -WINDOW_TRIM_PS;
          if (status[ST_OVERFLOW])
            fail($sformatf("lane %0d STATUS 0x%02h with its link slow", k, status[7:0]));
        end else if (drained[k] && status[ST_OVERFLOW]) begin
          rx_trim_ps[k] = 0;
          left[k] = 0;
          width = real'(drained_ps[k] - rx_offset_ps[k]) / real'(period_ps);
          note($sformatf("lane %0d flags %0.2f entries of drift apart", k, width));
          if (width < 2.0 || width > 4.0)
            fail($sformatf("lane %0d UNDERFLOW and OVERFLOW %0.2f entries of drift apart, 2 to 4 expected", k, width));
        end else if (drained[k] ? drained_ps[k] - rx_offset_ps[k] > 6 * period_ps
                                : rx_offset_ps[k] - drift_start_ps[k] > 4 * period_ps) begin
          rx_trim_ps[k] = 0;
          left[k] = 0;
          fail($sformatf("lane %0d STATUS 0x%02h after %0.2f entries of drift", k, status[7:0], drift_entries(k)));
        end
      end
    drift_back(4'hF);
  endtask

  // CORE RESET OF DRIFTED LINKS
  // The core reset restarts every buffer from the links' present phase, so
  // the flags of a drift read clear after it and stay clear, and a slow
  // drift raises UNDERFLOW where it would after a link restart at that phase.
  localparam real RESTART_MATCH = 0.5;  // entries

  task automatic core_reset_after_drift();
    int  phases [LANES];
    real after_reset [LANES];

    restart_links();
    drift_links(4'b1010, 4'b0101);
    pulse_resets(1, 4'h0, 32, 0, 0, -1);
    wait_command_ready();
    for (int k = 0; k < LANES; k++)
      check_read(k + 1, LANE_STATUS, 32'h06, 32'h00, "STATUS after a core reset of drifted links");
    bring_up(0, 0, 0);
    for (int pass = 0; pass < 2; pass++) begin
      wait_cycles(MARK_PERIOD);
      for (int k = 0; k < LANES; k++)
        check_read(k + 1, LANE_STATUS, 32'h16, 32'h10, "OVERFLOW and UNDERFLOW after a core reset of drifted links");
    end

    // A buffer that the reset left running sits about one entry nearer the
    // flag of its drift. The phase marks tolerate that, the flag does not.
    void'(open_span(loose_spans, cycle));
    for (int k = 0; k < LANES; k++)
      phases[k] = (rx_offset_ps[k] % period_ps + period_ps) % period_ps;
    flag_drift(0, WINDOW_TRIM_PS, 1, 0.0);
    after_reset = flag_seen;
    flag_restart(phases);
    flag_drift(0, WINDOW_TRIM_PS, 1, 0.0);
    for (int k = 0; k < LANES; k++)
      if (after_reset[k] - flag_seen[k] > RESTART_MATCH || flag_seen[k] - after_reset[k] > RESTART_MATCH)
        fail($sformatf("lane %0d from %0d ps: UNDERFLOW after %0.3f entries of drift from a core reset, %0.3f from a link restart",
                       k, phases[k], after_reset[k], flag_seen[k]));
  endtask

  // Both flags rise again after every restart, and only on their own lane.
  task automatic elastic_restarts();
    restart_links();
    drift_links(4'b0101, 4'b1010);
    drift_back(4'hF);
    check_flags_cleared();
    restart_links();
    drift_links(4'b1010, 4'b0101);
    drift_back(4'hF);
    check_flags_cleared();
    restart_links();
    check_flag_window();
    core_reset_after_drift();
  endtask
