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
  endtask
