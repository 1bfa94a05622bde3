  // ELASTIC BUFFER FLAG POSITIONS
  // Each link restarts at a chosen phase against core_clk and then drifts,
  // slow for UNDERFLOW and fast for OVERFLOW, until its lane shows the flag.
  // The drift is counted in entries: the change of the link clock's phase
  // since the restart, in periods, which is the number of words sent more or
  // fewer than read.
  localparam real UNDERFLOW_FROM = 0.9;
  localparam real UNDERFLOW_TO   = 2.1;
  localparam real OVERFLOW_FROM  = 1.9;
  localparam real OVERFLOW_TO    = 3.1;

  real flag_least [2];                  // by direction, 1 for fast
  real flag_most [2];
  int  flag_phases = 0;
  real flag_seen [LANES];               // drift at each lane's last flag read

  // WORD ORDER ON SMP_DATA
  // Each lane's samples are picked out of smp_data and followed word by word
  // over a window of lane-output cycles. Up to the last STATUS read that
  // found the flag clear, every word must follow the one before. After it,
  // until the drift stops, a slow link may leave gaps, which repeat the last
  // word, but no word may be skipped or come back. The words are compared
  // uncorrected, so GAIN and OFFSET must hold their reset values.
  typedef struct {
    int  from;
    int  clear;
    int  to;
    int  phase;
    bit  fast;
    int  trim;                          // nonzero when the drift goes on past the flag
    real flag;
  } flag_window_t;

  flag_window_t flag_windows [LANES][$];
  int           flag_word [LANES];
  int           flag_steps [LANES];
  int           flag_gaps [LANES];
  int           windows_open = 0;

  function automatic logic [47:0] smp_lane(int k, int c);
    logic [7:0]  maps[$];
    int          p = -1;
    logic [47:0] data;
    cfg.map.options(c, maps);
    for (int q = 3; q >= 0; q--)
      if (maps[0][2*q +: 2] == 2'(k))
        p = q;
    for (int j = 0; j < 4; j++)
      data[12*j +: 12] = p < 0 ? 'x : smp_data[12*(4*j + p) +: 12];
    return data;
  endfunction

  function automatic bit lane_word_is(int k, int w, logic [47:0] data);
    if (w < 0 || w >= WORDS)
      return 0;
    return data === src.link_word(k, w);
  endfunction

  function automatic int find_lane_word(int k, logic [47:0] data, int from, int to);
    int found = -1;
    for (int w = from; w <= to; w++)
      if (lane_word_is(k, w, data)) begin
        if (found >= 0)
          return -2;
        found = w;
      end
    return found;
  endfunction

  function automatic void follow_lane(int k, int c);
    flag_window_t window = flag_windows[k][0];
    logic [47:0]  data = smp_lane(k, c);
    string        where = $sformatf("lane %0d from %0d ps, %s drift, lane-output cycle %0d", k, window.phase,
                                    window.fast ? "fast" : "slow", c);
    int           found;

    if (c == window.from) begin
      flag_word[k] = find_lane_word(k, data, c - 300, c);
      flag_steps[k] = 0;
      flag_gaps[k] = 0;
      if (flag_word[k] < 0)
        fail($sformatf("%s: the lane's word is not found on smp_data", where));
    end else if (flag_word[k] >= 0) begin
      if (lane_word_is(k, flag_word[k] + 1, data)) begin
        flag_word[k]++;
        flag_steps[k]++;
      end else if (lane_word_is(k, flag_word[k], data) && c > window.clear) begin
        flag_gaps[k]++;
      end else begin
        found = find_lane_word(k, data, flag_word[k] - 32, flag_word[k] + 32);
        if (window.trim != 0 && c > window.clear)
          note($sformatf("%s: word %0d follows word %0d after about %0.2f entries of drift, the flag after %0.2f",
                         where, found, flag_word[k], real'(window.trim * (c - window.from)) / real'(period_ps),
                         window.flag));
        else if (c <= window.clear)
          fail($sformatf("%s: word %0d follows word %0d before the flag", where, found, flag_word[k]));
        else
          fail($sformatf("%s: word %0d follows word %0d before the drift stopped", where, found, flag_word[k]));
        flag_word[k] = -1;
      end
    end

    if (c == window.to) begin
      if (verbose)
        note($sformatf("%s: %0d words in order, then %0d gaps", where, flag_steps[k], flag_gaps[k]));
      void'(flag_windows[k].pop_front());
      windows_open--;
    end
  endfunction

  always @(negedge core_clk)
    if (windows_open > 0 && !core_in_reset)
      for (int k = 0; k < LANES; k++)
        if (flag_windows[k].size() > 0 && cycle - SMP_LATENCY >= flag_windows[k][0].from
            && cycle - SMP_LATENCY <= flag_windows[k][0].to)
          follow_lane(k, cycle - SMP_LATENCY);

  task automatic flag_windows_closed();
    if (windows_open != 0)
      fail($sformatf("%0d word order windows not reached on smp_data", windows_open));
  endtask

  // RESTART AND DRIFT
  // All four links restart together, each moved to its phase while in reset.
  task automatic flag_restart(int phases [LANES]);
    foreach (rx_rst_n[k])
      rx_rst_n[k] = 1'b0;
    wait_cycles(4);
    for (int k = 0; k < LANES; k++)
      set_link_phase(k, phases[k]);
    check_link_phases();
    wait_cycles(34);
    for (int k = 0; k < LANES; k++) begin
      rx_rst_n[k] = 1'b1;
      rx_release[k] = rx_cycle[k];
    end
    wait_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      write(k + 1, LANE_STATUS, 32'h4E);
      check_read(k + 1, LANE_STATUS, 32'h16, 32'h10, $sformatf("STATUS after a restart at %0d ps", phases[k]));
    end
  endtask

  // Every link drifts by trim_ps a cycle until its lane shows the flag, or
  // past entries further. The flag rose between the drift at the last read
  // that found it clear and that at the read that shows it, each taken at
  // the edge that accepted the read.
  task automatic flag_drift(bit fast, int trim_ps, bit check_range, real past);
    bit [3:0] left = 4'hF;
    bit [3:0] flagged = 4'h0;
    int       phase [LANES];
    real      clear_drift [LANES];
    real      flag_at [LANES];
    int       from = cycle;
    int       flag = fast ? ST_OVERFLOW : ST_UNDERFLOW;
    real      least = fast ? OVERFLOW_FROM : UNDERFLOW_FROM;
    real      most = fast ? OVERFLOW_TO : UNDERFLOW_TO;
    string    name = fast ? "OVERFLOW" : "UNDERFLOW";

    for (int k = 0; k < LANES; k++) begin
      phase[k] = (rx_offset_ps[k] % period_ps + period_ps) % period_ps;
      drift_start_ps[k] = rx_offset_ps[k];
      clear_drift[k] = 0.0;
      rx_trim_ps[k] = fast ? -trim_ps : trim_ps;
      flag_windows[k].push_back('{from: from, clear: from, to: NEVER, phase: phase[k], fast: fast, trim: 0,
                                  flag: 0.0});
      windows_open++;
    end

    while (left != 0) begin
      int ids [LANES];

      // stop the links that have drifted far enough past their flag
      for (int k = 0; k < LANES; k++)
        if (left[k] && flagged[k] && (fast ? -1.0 : 1.0) * drift_entries(k) >= flag_at[k] + past) begin
          rx_trim_ps[k] = 0;
          left[k] = 0;
          flag_windows[k][flag_windows[k].size() - 1].to = cycle;
        end
      if ((left & ~flagged) == 0) begin
        @(negedge core_clk);
        continue;
      end

      // one read of each lane still waiting for its flag
      for (int k = 0; k < LANES; k++)
        if (left[k] && !flagged[k])
          ids[k] = push_read(k + 1, LANE_STATUS);
      for (int k = 0; k < LANES; k++) begin
        int          last;
        logic [31:0] status;
        real         drift;
        if (!left[k] || flagged[k])
          continue;
        wait_read(ids[k], status);
        last = flag_windows[k].size() - 1;
        drift = (fast ? -1.0 : 1.0) * (drift_entries(k)
                - real'(rx_trim_ps[k] * (cycle - accepted_edge[ids[k]])) / real'(period_ps));

        if (!status[ST_OVERFLOW] && !status[ST_UNDERFLOW]) begin
          flag_windows[k][last].clear = accepted_edge[ids[k]];
          clear_drift[k] = drift;
          if (drift > most + 2.0) begin
            rx_trim_ps[k] = 0;
            left[k] = 0;
            flag_windows[k][last].to = cycle;
            fail($sformatf("lane %0d from %0d ps: no %s after %0.3f entries of drift", k, phase[k], name, drift));
          end
          continue;
        end

        flag_at[k] = drift;
        flag_seen[k] = drift;
        flag_windows[k][last].flag = drift;
        if (past > 0.0) begin
          flagged[k] = 1;
          flag_windows[k][last].trim = trim_ps;
        end else begin
          rx_trim_ps[k] = 0;
          left[k] = 0;
          flag_windows[k][last].to = cycle;
        end
        $display("FLAG %s phase %0d lane %0d between %0.3f and %0.3f", name, phase[k], k, clear_drift[k], drift);
        if (!status[flag] || status[ST_OVERFLOW] && status[ST_UNDERFLOW])
          fail($sformatf("lane %0d from %0d ps: STATUS 0x%02h with its link %s", k, phase[k], status[7:0],
                         fast ? "fast" : "slow"));
        if (check_range && (drift < least || clear_drift[k] > most))
          fail($sformatf("lane %0d from %0d ps: %s rose between %0.3f and %0.3f entries of drift, %0.1f to %0.1f expected",
                         k, phase[k], name, clear_drift[k], drift, least, most));
        if (clear_drift[k] < flag_least[fast])
          flag_least[fast] = clear_drift[k];
        if (drift > flag_most[fast])
          flag_most[fast] = drift;
      end
    end
  endtask

  task automatic flag_phases_at(int phases [LANES], int trim_ps, bit check_range, real past);
    flag_restart(phases);
    flag_drift(0, trim_ps, check_range, past);
    flag_restart(phases);
    flag_drift(1, trim_ps, check_range, past);
  endtask

  task automatic flag_summary();
    note($sformatf("over %0d start phases UNDERFLOW rose after %0.2f to %0.2f entries of slow drift, OVERFLOW after %0.2f to %0.2f of fast drift",
                   flag_phases, flag_least[0], flag_most[0], flag_least[1], flag_most[1]));
  endtask

  // SIXTEEN START PHASES
  // Both ranges end next to the phase at which the links' edges meet those
  // of core_clk. UNDERFLOW is latest just after it and earliest just before
  // it, OVERFLOW the other way round.
  localparam int FLAG_TRIM_PS = 4;

  task automatic flag_positions();
    int phases [4][LANES] = '{'{0, 1, 2, 3}, '{6, 883, 887, 888}, '{111, 333, 555, 777}, '{222, 444, 666, 850}};
    if (watchdog < cycle + 10000)
      watchdog = cycle + 10000;
    void'(open_span(loose_spans, cycle));
    flag_least = '{10.0, 10.0};
    flag_most = '{0.0, 0.0};
    foreach (phases[g])
      flag_phases_at(phases[g], FLAG_TRIM_PS, 1, 0.0);
    flag_phases = 16;
    flag_summary();
  endtask

  // PHASE SWEEP BY HAND
  // +test=flag_sweep measures both flags at every phase from +flag_from to
  // +flag_to ps in steps of +flag_step, drifting +flag_trim ps a cycle. With
  // +flag_past=N each link drifts N entries past its flag, and the first word
  // lost or repeated is noted. The links' words last for about 160 phases
  // at a trim of 1 ps.
  task automatic flag_sweep();
    int  first = 0;
    int  last = period_ps - 1;
    int  step = 1;
    int  trim = 1;
    real past = 0.0;
    void'($value$plusargs("flag_from=%d", first));
    void'($value$plusargs("flag_to=%d", last));
    void'($value$plusargs("flag_step=%d", step));
    void'($value$plusargs("flag_trim=%d", trim));
    void'($value$plusargs("flag_past=%f", past));
    watchdog = NEVER;
    flag_least = '{10.0, 10.0};
    flag_most = '{0.0, 0.0};
    links_delays(1, 0, 2, 1);
    start(0, 0);
    void'(open_span(loose_spans, cycle));
    for (int p = first; p <= last; p += 4 * step) begin
      int phases [LANES];
      for (int k = 0; k < LANES; k++)
        phases[k] = p + k * step <= last ? p + k * step : last;
      flag_phases_at(phases, trim, 0, past);
    end
    flag_phases = (last - first) / step + 1;
    flag_summary();
    end_run();
    flag_windows_closed();
  endtask

  `TSB_TEST("flag_sweep", flag_sweep())
