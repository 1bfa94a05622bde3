`timescale 1ps/1ps

// Lane output ports, filled by the probe in tsb_lane_probe.sv when a build
// adds it. The sign-off bench leaves the probe out, because it must not reach
// inside the design.
package tsb_probe;
  localparam int DEPTH = 2048;

  int          now = -1;                   // the bench's cycle
  bit          bound [4];
  int          stamp [4][DEPTH];
  logic [47:0] data [4][DEPTH];
  logic [15:0] level [4][DEPTH];
  logic        valid [4][DEPTH];
endpackage

module tsb_tb;
  import tsb_model::*;

  localparam int WORDS       = 163840;      // channel words the links can send
  localparam int HISTORY     = 4096;
  localparam int NEVER       = 32'h3FFF_FFFF;
  localparam int MAX_BRANCH  = 256;
  localparam int READ_WAIT   = 3000;

  // RUN SETTINGS
  string test_name = "workload";
  int    period_ps = 889;
  int    high_ps = 444;
  int    low_ps = 445;
  int    quarter_ps = 222;
  int    watchdog = 14000;
  bit    verbose = 0;
  bit    clocks_running = 0;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n [LANES];
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data = '0;
  wire          cmd_ready;
  wire  [127:0] rec_data;
  wire          rec_valid;
  logic         rec_ready = 1'b0;
  wire          trig_out;
  wire  [191:0] smp_data;
  wire          smp_trig;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

  // LINKS AND CHANNEL
  link_source   src = new(WORDS);
  config_tracker cfg = new();
  tsb_regs      regs = new();
  int           rx_offset_ps [LANES];       // edge delay against core_clk, stretches included
  int           rx_stretch_ps [LANES];
  int           rx_trim_ps [LANES];         // added to every low phase while nonzero
  int           rx_cycle [LANES];           // rising edges so far
  int           phase_requests [LANES];     // edge checks asked for
  int           phase_taken [LANES];        // requests that a check has taken
  int           phase_checked [LANES];      // edge checks made
  int           phase_seen [LANES];         // last measured rising-edge offset

  // CLOCKS AND CYCLES
  int cycle = -1;

  initial begin
    forever begin
      wait (clocks_running);
      #(low_ps) core_clk = 1'b1;
      #(high_ps) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    tsb_probe::now = cycle;
  end

  // DUT
  tsb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk0    (link[0].clk),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (link[0].data),
    .rx_frame0  (link[0].frame),
    .rx_clk1    (link[1].clk),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (link[1].data),
    .rx_frame1  (link[1].frame),
    .rx_clk2    (link[2].clk),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (link[2].data),
    .rx_frame2  (link[2].frame),
    .rx_clk3    (link[3].clk),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (link[3].data),
    .rx_frame3  (link[3].frame),
    .smp_data   (smp_data),
    .smp_trig   (smp_trig),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .trig_out   (trig_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (first_error == "")
      first_error = message;
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic int modulo(int value, int divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  function automatic void set_link_phase(int k, int phase_ps);
    int stretch = modulo(phase_ps - rx_offset_ps[k], period_ps);
    rx_stretch_ps[k] += stretch;
    rx_offset_ps[k] += stretch;
  endfunction

  function automatic void check_link_phases();
    for (int k = 0; k < LANES; k++)
      phase_requests[k]++;
  endfunction

  // DDR LINES
  // Each UI changes at an edge of core_clk or of another link that falls
  // inside the half period before its capture edge, at least DATA_MARGIN_PS
  // clear of the link's own edges, or a quarter period after the link's last
  // edge where there is none. Without delays any of these is safe, and a
  // change at another clock's edge adds no time step to the run.
  localparam int DATA_MARGIN_PS = 30;

  longint link_edge_ps [LANES];             // next edge of each link

  function automatic int data_step(int k, int window_ps);
    longint now = $time;
    longint into = now % period_ps;
    longint step = (into < low_ps ? low_ps : period_ps) - into;
    if (step >= DATA_MARGIN_PS && step <= window_ps - DATA_MARGIN_PS)
      return int'(step);
    for (int j = 0; j < LANES; j++) begin
      step = link_edge_ps[j] - now;
      if (j != k && step >= DATA_MARGIN_PS && step <= window_ps - DATA_MARGIN_PS)
        return int'(step);
    end
    return quarter_ps;
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : link
    logic        clk = 1'b0;
    logic [23:0] data = '0;
    logic        frame = 1'b0;

    // A phase change, the runs' first one at time 0 included, lengthens one
    // low phase, so the edges only move later and no pulse gets shorter than
    // half a period. A trim counts from the next low phase.
    initial begin
      int n = 0;
      bit started = 0;
      int trim;
      int step;
      wait (clocks_running);
      {frame, data} = src.bits(k, 0);
      forever begin
        trim = rx_trim_ps[k];
        if (started) begin
          step = data_step(k, low_ps + trim);
          #(step);
          n = n + 1;
          {frame, data} = src.bits(k, 2*n);
          link_edge_ps[k] = $time + low_ps + trim - step + rx_stretch_ps[k];
          #(low_ps + trim - step);
        end else begin
          #(low_ps + trim);
        end
        rx_offset_ps[k] += trim;
        if (rx_stretch_ps[k] != 0) begin
          #(rx_stretch_ps[k]);
          rx_stretch_ps[k] = 0;
        end
        clk = 1'b1;
        started = 1;
        rx_cycle[k] = n;
        link_edge_ps[k] = $time + high_ps;
        step = data_step(k, high_ps);
        #(step);
        {frame, data} = src.bits(k, 2*n + 1);
        #(high_ps - step) clk = 1'b0;
      end
    end

    // EDGE CHECK
    // The core edge is taken after the link's, so two edges at the same time
    // give an offset of 0 in either order.
    initial begin
      real rise, fall, next_rise, core_rise;
      int  offset, next_offset, measured;
      forever begin
        wait (phase_requests[k] > phase_taken[k]);
        phase_taken[k] = phase_requests[k];
        wait (rx_stretch_ps[k] == 0);
        @(posedge clk);
        rise = $realtime;
        offset = rx_offset_ps[k];
        fork
          begin
            @(posedge core_clk);
            core_rise = $realtime;
          end
          begin
            @(negedge clk);
            fall = $realtime;
            @(posedge clk);
            next_rise = $realtime;
            next_offset = rx_offset_ps[k];
          end
        join
        measured = modulo(int'(rise - core_rise), period_ps);
        if (measured != modulo(offset, period_ps))
          fail($sformatf("link %0d rises %0d ps after core_clk, the bench set %0d ps", k, measured,
                         modulo(offset, period_ps)));
        if (int'(fall - rise) != high_ps || int'(next_rise - rise) != period_ps + next_offset - offset)
          fail($sformatf("link %0d high for %0d ps and a period of %0d ps after its phase change, %0d and %0d expected",
                         k, int'(fall - rise), int'(next_rise - rise), high_ps, period_ps + next_offset - offset));
        phase_checked[k]++;
        phase_seen[k] = measured;
      end
    end

  end

  task automatic rx_edge(int k, bit rising);
    case (k)
      0: if (rising) @(posedge link[0].clk); else @(negedge link[0].clk);
      1: if (rising) @(posedge link[1].clk); else @(negedge link[1].clk);
      2: if (rising) @(posedge link[2].clk); else @(negedge link[2].clk);
      default: if (rising) @(posedge link[3].clk); else @(negedge link[3].clk);
    endcase
  endtask

  // Word that link k sends in the current rx cycle.
  function automatic int sent_word(int k);
    return rx_cycle[k] - src.delay[k];
  endfunction

  function automatic int now_word();
    int w = sent_word(0);
    for (int k = 1; k < LANES; k++)
      if (sent_word(k) > w)
        w = sent_word(k);
    return w;
  endfunction

  // VALIDITY SPANS
  // Spans are in cycles c at which a word leaves the lanes. In a loose span a
  // word may be invalid or may not match; in a held span every word must be
  // invalid. A hold from word w on covers later words up to cycle c.
  typedef struct {
    int from;
    int to;
  } span_t;

  span_t loose_spans[$];
  span_t held_spans[$];
  span_t hold_words[$];          // from: first word, to: last cycle
  span_t loss_spans[$];          // trigger cycles whose records may be dropped

  function automatic int open_span(ref span_t spans[$], input int from);
    spans.push_back('{from: from, to: NEVER});
    return spans.size() - 1;
  endfunction

  function automatic void close_span(ref span_t spans[$], input int index, input int to);
    spans[index].to = to;
  endfunction

  function automatic bit in_spans(ref span_t spans[$], input int c);
    foreach (spans[i])
      if (c >= spans[i].from && c < spans[i].to)
        return 1;
    return 0;
  endfunction

  // COMMANDS
  typedef struct {
    logic [31:0] word;
    int          id;
    bit          is_read;
  } command_t;

  typedef struct {
    int          id;
    int          target;
    int          index;
    bit          exact;
    logic [31:0] value;
  } read_t;

  command_t    command_q[$];
  read_t       read_info [int];
  read_t       pending_reads[$];
  int          accepted_edge [int];
  logic [31:0] read_data [int];
  int          read_edge [int];          // edge at which the response was taken
  int          next_id = 1;
  bit          command_noise = 0;        // random command words, nothing tracked
  int          command_gap = 0;          // largest random gap between words
  int          gap_left = 0;
  int          reads_accepted = 0;
  int          responses = 0;

  function automatic int push_write(int target, int index, logic [31:0] data);
    int id = next_id++;
    command_q.push_back('{word: command_header(OP_WRITE, target, index), id: 0, is_read: 0});
    command_q.push_back('{word: data, id: id, is_read: 0});
    regs.write(target, index, data);
    return id;
  endfunction

  function automatic int push_read(int target, int index);
    int id = next_id++;
    read_t info;
    info.id = id;
    info.target = target;
    info.index = index;
    info.exact = regs.predict(target, index, info.value);
    read_info[id] = info;
    command_q.push_back('{word: command_header(OP_READ, target, index), id: id, is_read: 1});
    return id;
  endfunction

  task automatic wait_accepted(int id);
    int start = cycle;
    while (!accepted_edge.exists(id)) begin
      @(negedge core_clk);
      if (cycle - start > READ_WAIT) begin
        fail($sformatf("command %0d not accepted", id));
        return;
      end
    end
  endtask

  task automatic wait_read(int id, output logic [31:0] data);
    int start = cycle;
    data = '0;
    while (!read_data.exists(id)) begin
      @(negedge core_clk);
      if (cycle - start > READ_WAIT) begin
        fail($sformatf("no response to read %0d (target %0d index 0x%02h)", id,
                       read_info[id].target, read_info[id].index));
        return;
      end
    end
    data = read_data[id];
  endtask

  task automatic read_reg(int target, int index, output logic [31:0] data);
    int id = push_read(target, index);
    wait_read(id, data);
  endtask

  // Write a register and keep the model's view of the configuration. Returns
  // the edge that accepted the data word.
  task automatic write_reg(int target, int index, logic [31:0] data, output int edge_index);
    int id;
    cfg.prepare(target, index, data);
    id = push_write(target, index, data);
    wait_accepted(id);
    edge_index = accepted_edge.exists(id) ? accepted_edge[id] : cycle;
    cfg.commit(edge_index);
    deskew_written(target, index, edge_index);
  endtask

  // Plain writes go through one process, so that the code behind them is
  // compiled once.
  typedef struct {
    int          target;
    int          index;
    logic [31:0] data;
    int          ticket;
  } write_t;

  write_t write_q[$];
  bit     write_done [int];
  int     next_ticket = 1;

  task automatic write(int target, int index, logic [31:0] data);
    int ticket = next_ticket++;
    write_q.push_back('{target: target, index: index, data: data, ticket: ticket});
    while (!write_done.exists(ticket))
      @(negedge core_clk);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      while (write_q.size() > 0) begin
        write_t request;
        int     edge_index;
        request = write_q.pop_front();
        write_reg(request.target, request.index, request.data, edge_index);
        write_done[request.ticket] = 1;
      end
    end
  end

  // RECORD STREAM
  typedef enum {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  bit          ready_script[$];          // played first, one bit a cycle
  bit          ready_noise = 0;
  logic [127:0] last_record = '0;
  bit          record_waiting = 0;       // a record was offered and not taken

  class expected_record;
    int           x;
    longint       stamp;
    logic [127:0] alternatives[$];
    bit           may_drop;
  endclass

  expected_record expected_q[$];
  logic [127:0]   received_q[$];
  int             received_cycle_q[$];
  int             dropped = 0;
  int             dropped_x[$];
  int             matched_x[$];         // trigger cycle and transfer edge of each matched record
  int             matched_edge[$];
  int             records_matched = 0;
  int             record_transfers[$];   // cycles of every transfer, for the pattern checks
  logic [3:0]     record_kinds[$];

  function automatic void reconcile();
    while (expected_q.size() > 0 && received_q.size() > 0) begin
      expected_record e = expected_q[0];
      logic [127:0] got = received_q[0];
      bit hit = 0;
      if (got[63:0] != e.stamp) begin
        if (e.may_drop) begin
          dropped++;
          dropped_x.push_back(e.x);
          void'(expected_q.pop_front());
          continue;
        end
        fail($sformatf("record for the trigger in cycle %0d: stamp 0x%016h, expected 0x%016h (%s)",
                       e.x, got[63:0], e.stamp, format_record(e.alternatives[0])));
      end
      foreach (e.alternatives[i])
        if (got == e.alternatives[i])
          hit = 1;
      if (!hit && got[63:0] == e.stamp)
        fail($sformatf("record for the trigger in cycle %0d: got %s, expected %s", e.x,
                       format_record(got), format_record(e.alternatives[0])));
      records_matched++;
      trace_trigger(e.x, got);
      trace_x_q.push_back(e.x);
      trace_record_q.push_back(got);
      matched_x.push_back(e.x);
      matched_edge.push_back(received_cycle_q[0]);
      void'(expected_q.pop_front());
      void'(received_q.pop_front());
      void'(received_cycle_q.pop_front());
    end
  endfunction

  function automatic string format_record(logic [127:0] r);
    return $sformatf("{kind %0h engines %0d position %0d fraction %0d stamp 0x%016h}",
                     r[127:124], r[77:76], r[75:72], r[71:64], r[63:0]);
  endfunction

  // TRIGGER CHECKER STATE
  engine_t branches[$];
  bit      trig_hist [HISTORY];
  int      check_from = NEVER;        // first lane-output cycle of the current epoch
  int      quiet_from = NEVER;        // no trigger may appear from this cycle on
  bit      locked = 0;
  bit      checker_frozen = 0;
  int      lock_offset = 0;           // smp_data cycle minus word index
  bit      loose_tail = 0;            // only ambiguous matches since the last loose span
  int      checked_to = -1;           // last trigger cycle checked
  int      triggers_seen = 0;
  int      valid_words = 0;
  int      measure_from = NEVER;
  int      measure_to = NEVER;
  int      measured = 0;
  int      measured_valid = 0;

  // trig_out pulses, and the model's view of chosen words
  typedef enum {CANDIDATE_NONE, CANDIDATE_BLOCKED, CANDIDATE_FIRED} candidate_t;
  int         trigger_cycles[$];
  candidate_t candidate_expected [int];   // by trigger cycle
  candidate_t candidate_seen [int];

  // coverage of the trigger stimulus
  int cover_mode [4];
  int cover_position0 = 0;
  int cover_position15 = 0;
  int cover_both = 0;
  int cover_both_qualified = 0;
  int cover_blocked = 0;
  int cover_disabled = 0;
  int cover_same_not_qualified = 0;
  int cover_b_before_a = 0;
  int cover_sense [2][2];             // engine, sense of the fire threshold
  int cover_exact [2];                // s[i] = T, by sense
  int cover_previous_on [2];          // s[i-1] = T, by sense
  int cover_flat = 0;                 // divisor of 0 or less
  int cover_general = 0;

  // Options for the current cycle, shared by the matching loop.
  logic [7:0]  map_options[$];
  correction_t correction_options [LANES][$];

  function automatic void load_match_options(int c);
    cfg.map.options(c, map_options);
    for (int k = 0; k < LANES; k++)
      cfg.correction[k].options(c, correction_options[k]);
  endfunction

  function automatic bit word_matches(logic [191:0] s, int w);
    if (w < 0 || w >= WORDS)
      return 0;
    foreach (map_options[o]) begin
      logic [7:0] map = map_options[o];
      bit all_lanes = 1;
      for (int k = 0; k < LANES && all_lanes; k++) begin
        bit lane_ok = 0;
        foreach (correction_options[k][g]) begin
          bit ok = 1;
          for (int m = 0; m < 16 && ok; m++)
            if (map[2*(m % 4) +: 2] == 2'(k)) begin
              int die = src.die_on_link(w, k);
              logic [11:0] raw = src.wave[w][12*(4*(m / 4) + die) +: 12];
              if (s[12*m +: 12] != correct(raw, correction_options[k][g].gain,
                                           correction_options[k][g].offset))
                ok = 0;
            end
          if (ok)
            lane_ok = 1;
        end
        if (!lane_ok)
          all_lanes = 0;
      end
      if (all_lanes)
        return 1;
    end
    return 0;
  endfunction

  function automatic logic [191:0] expected_word(int w);
    logic [191:0] s;
    logic [7:0]   map = map_options[0];
    for (int m = 0; m < 16; m++) begin
      int k = map[2*(m % 4) +: 2];
      int die = src.die_on_link(w, k);
      s[12*m +: 12] = correct(src.wave[w][12*(4*(m / 4) + die) +: 12],
                              correction_options[k][0].gain, correction_options[k][0].offset);
    end
    return s;
  endfunction

  // Every word that the map and correction options of the loaded cycle can
  // make of word w. A write in flight gives each word either value.
  function automatic void expected_words(int w, ref logic [191:0] words[$]);
    words.delete();
    foreach (map_options[o]) begin
      logic [7:0] map = map_options[o];
      int         choice [LANES] = '{default: 0};
      bit         done = 0;
      while (!done) begin
        logic [191:0] s;
        bit           seen = 0;
        for (int m = 0; m < 16; m++) begin
          int          k = map[2*(m % 4) +: 2];
          correction_t g = correction_options[k][choice[k]];
          s[12*m +: 12] = correct(src.wave[w][12*(4*(m / 4) + src.die_on_link(w, k)) +: 12], g.gain, g.offset);
        end
        foreach (words[i])
          if (words[i] == s)
            seen = 1;
        if (!seen)
          words.push_back(s);

        // next combination of the lanes' corrections
        done = 1;
        for (int k = 0; k < LANES && done; k++) begin
          choice[k]++;
          if (choice[k] < correction_options[k].size())
            done = 0;
          else
            choice[k] = 0;
        end
      end
    end
  endfunction

  // Words that can be on smp_data at lane-output cycle c. Link delays stay
  // well under 200 cycles.
  function automatic int search_word(logic [191:0] s, int c, output int found);
    int count = 0;
    found = -1;
    for (int w = c; w >= c - 200 && w >= 0; w--)
      if (word_matches(s, w)) begin
        if (count == 0)
          found = w;
        count++;
        if (count > 1)
          return count;
      end
    return count;
  endfunction

  localparam int VALID = 0;
  localparam int INVALID = 1;
  localparam int UNKNOWN = 2;

  // Advance the engines by one word, which may be any one of words, and
  // compare with trig_out at x. With optional set, a trigger that the model
  // predicts may be missing.
  function automatic void step_engines(logic [191:0] words[$], int validity, int c, int x, bit optional,
                                       bit unmatched);
    logic [191:0]   s = words[0];
    trig_cfg_t      top_options[$];
    thresholds_t    level_options[$];
    engine_t        next[$];
    logic [127:0]   records[$];
    bit             dut = trig_hist[x % HISTORY];
    trig_t          shown;
    bit             shown_set = 0;
    longint         stamp;

    cfg.top.options(c, top_options);
    cfg.level.options(c, level_options);

    foreach (branches[b])
      foreach (words[n])
        for (int v = 0; v < 2; v++) begin
          if (v == 0 && validity == INVALID)
            continue;
          if (v == 1 && validity == VALID)
            continue;
          foreach (top_options[t])
            foreach (level_options[l]) begin
              engine_t   st = branches[b];
              trig_cfg_t setting = top_options[t];
              trig_t     r;
              bit        seen = 0;
              setting.lane = level_options[l];
              r = engine_step(st, words[n], v == 0, setting);
              if (!shown_set || (r.fired == dut && shown.fired != dut)) begin
                shown = r;
                shown_set = 1;
              end
              if (r.fired != dut && !(optional && r.fired && !dut))
                continue;
              foreach (next[i])
                if (next[i] == st)
                  seen = 1;
              if (!seen)
                next.push_back(st);
              if (r.fired && dut) begin
                logic [127:0] rec;
                bit known = cfg.stamp_at(x, stamp);
                if (!known)
                  fail($sformatf("trigger in cycle %0d with no time stamp load", x));
                rec = trigger_record(r.engines, r.position, r.fraction, stamp);
                seen = 0;
                foreach (records[i])
                  if (records[i] == rec)
                    seen = 1;
                if (!seen)
                  records.push_back(rec);
              end
            end
        end

    if (next.size() == 0) begin
      if (dut && unmatched)
        fail($sformatf("trigger in cycle %0d on a word that matches no word sent (smp_data in cycle %0d: %s)",
                       x, c + SMP_LATENCY, describe(s, validity)));
      else if (dut)
        fail($sformatf("trigger in cycle %0d that the model does not give (word at cycle %0d: %s)",
                       x, c, describe(s, validity)));
      else
        fail($sformatf("missing trigger in cycle %0d at sample %0d (engines %0d fraction %0d)",
                       x, shown.position, shown.engines, shown.fraction));
      // go on from what the design did
      foreach (branches[b]) begin
        engine_t st = branches[b];
        trig_cfg_t setting = top_options[0];
        setting.lane = level_options[0];
        void'(engine_step(st, s, validity != INVALID, setting));
        if (dut)
          st.holdoff_left = {1'b0, setting.holdoff};
        next.push_back(st);
      end
    end

    if (next.size() > MAX_BRANCH) begin
      fail("model branches exceed the limit");
      next = next[0:MAX_BRANCH-1];
    end
    branches = next;

    if (dut && verbose)
      $display("TRIGGER cycle %0d word %s: %0d alternatives, first %s n %0d d %0d", x, describe(s, validity),
               records.size(), records.size() ? format_record(records[0]) : "none",
               $signed(shown.numerator), $signed(shown.divisor));
    if (dut) begin
      expected_record e = new();
      triggers_seen++;
      e.x = x;
      void'(cfg.stamp_at(x, e.stamp));
      e.alternatives = records;
      if (records.size() == 0)
        e.alternatives.push_back('0);
      e.may_drop = in_spans(loss_spans, x);
      expected_q.push_back(e);
      reconcile();
    end

    if (shown_set)
      note_coverage(shown, top_options[0], dut);
    if (shown_set && candidate_expected.exists(x))
      candidate_seen[x] = shown.fired && dut ? CANDIDATE_FIRED : shown.blocked ? CANDIDATE_BLOCKED : CANDIDATE_NONE;
  endfunction

  function automatic int trigger_after(int after);
    int found = -1;
    for (int i = trigger_cycles.size() - 1; i >= 0 && trigger_cycles[i] > after; i--)
      found = trigger_cycles[i];
    return found;
  endfunction

  function automatic string describe(logic [191:0] s, int validity);
    string text = validity == VALID ? "valid" : validity == INVALID ? "invalid" : "unknown";
    for (int m = 0; m < 16; m++)
      text = {text, $sformatf(" %0d", s[12*m +: 12])};
    return text;
  endfunction

  function automatic void note_coverage(trig_t r, trig_cfg_t setting, bit dut);
    if (setting.mode == 3) begin
      if (|(r.fire_a & r.fire_b & ~r.candidate))
        cover_same_not_qualified++;
      for (int i = 0; i < 16; i++)
        if (r.fire_b[i] && !r.candidate[i] && (r.fire_a >> (i + 1)) != 0)
          cover_b_before_a++;
    end
    if (r.blocked && setting.enable)
      cover_blocked++;
    if (r.blocked && !setting.enable)
      cover_disabled++;
    if (!r.fired || !dut)
      return;
    cover_mode[setting.mode]++;
    if (r.position == 0)
      cover_position0++;
    if (r.position == 15)
      cover_position15++;
    if (r.engines == 3)
      cover_both++;
    if (r.engines == 3 && setting.mode == 3)
      cover_both_qualified++;
    begin
      int engine = r.engines[0] ? 0 : 1;
      int sense = setting.top[engine ? 3 : 1].sense;
      int n = $signed(r.numerator);
      int d = $signed(r.divisor);
      cover_sense[engine][sense]++;
      if (d > 0 && n == d)
        cover_exact[sense]++;
      if (d > 0 && n == 0)
        cover_previous_on[sense]++;
      if (d <= 0)
        cover_flat++;
      if (r.fraction > 0 && r.fraction < 255)
        cover_general++;
    end
  endfunction

  // Classify and check the word on smp_data in cycle t.
  function automatic void check_word(int t);
    int           c = t - SMP_LATENCY;
    int           x = t - PRETRIG;
    logic [191:0] s = smp_data;
    bit           loose;
    bit           held;
    int           validity;
    int           w;
    int           found;
    int           count;

    if (x < 0 || checker_frozen)
      return;
    if (c < check_from) begin
      if (x >= quiet_from && trig_hist[x % HISTORY])
        fail($sformatf("trigger in cycle %0d, during or just after a core reset", x));
      return;
    end

    load_match_options(c);
    loose = in_spans(loose_spans, c);
    held = in_spans(held_spans, c);

    if (locked && word_matches(s, t - lock_offset)) begin
      validity = loose ? UNKNOWN : VALID;
      count = loose || loose_tail ? search_word(s, c, found) : 1;
      if (count == 1)
        loose_tail = 0;
    end else begin
      count = search_word(s, c, found);
      if (count == 1) begin
        if (locked && !loose && !loose_tail)
          fail($sformatf("smp_data in cycle %0d is word %0d, expected word %0d: words lost or repeated",
                         t, found, t - lock_offset));
        locked = 1;
        lock_offset = t - found;
        loose_tail = 0;
        validity = loose ? UNKNOWN : VALID;
      end else if (count > 1) begin
        if (locked && !loose && !loose_tail)
          fail($sformatf("smp_data in cycle %0d does not match word %0d: words lost or repeated",
                         t, t - lock_offset));
        validity = loose ? UNKNOWN : VALID;
        if (!loose)
          loose_tail = 1;
      end else begin
        validity = INVALID;
        if (!loose) begin
          if (locked)
            fail($sformatf("smp_data in cycle %0d does not match word %0d: %s / expected %s", t,
                           t - lock_offset, describe(s, VALID), describe(expected_word(t - lock_offset), VALID)));
          else
            fail($sformatf("smp_data in cycle %0d matches no word sent", t));
        end
      end
    end

    if (loose && count == 0)
      loose_tail = 1;
    if (verbose && loose && count == 0 && locked)
      $display("LOOSE cycle %0d: %s / expected %s", t, describe(s, INVALID),
               describe(expected_word(t - lock_offset), VALID));
    w = t - lock_offset;
    if (locked)
      foreach (hold_words[i])
        if (w >= hold_words[i].from && c <= hold_words[i].to)
          held = 1;
    if (held)
      validity = INVALID;

    if (validity == VALID)
      valid_words++;
    if (t >= measure_from && t < measure_to) begin
      measured++;
      if (validity == VALID)
        measured_valid++;
    end

    step_engines('{s}, validity, c, x, 0, count == 0 && !held);
    checked_to = x;
  endfunction

  // A core reset at cycle r ends the epoch: the words still in the
  // pre-trigger line never reach smp_data, so their triggers are checked from
  // the words the links sent.
  function automatic void end_epoch(int r, bit random_state);
    if (!random_state && check_from != NEVER) begin
      if (locked) begin
        for (int c = checked_to - TRIG_LATENCY + 1; c <= r + 4; c++) begin
          int           x = c + TRIG_LATENCY;
          int           w = c + SMP_LATENCY - lock_offset;
          int           validity;
          logic [191:0] words[$];
          if (c < check_from)
            continue;
          load_match_options(c);
          validity = in_spans(held_spans, c) ? INVALID : in_spans(loose_spans, c) ? UNKNOWN : VALID;
          foreach (hold_words[i])
            if (w >= hold_words[i].from && c <= hold_words[i].to)
              validity = INVALID;
          expected_words(w, words);
          step_engines(words, validity, c, x, x >= r, 0);
        end
      end else begin
        for (int x = checked_to + 1; x <= r + 8; x++)
          if (x >= 0 && trig_hist[x % HISTORY] && x < r)
            fail($sformatf("trigger in cycle %0d before a core reset that the bench cannot check", x));
      end
    end
    trace_x_q.delete();
    trace_record_q.delete();
    branches.delete();
    branches.push_back('0);
    locked = 0;
    loose_tail = 0;
    check_from = r + 9;
    quiet_from = r + 9;
    checked_to = r + 8;
    loose_spans.delete();
    held_spans.delete();
    hold_words.delete();
    loss_spans.delete();
    void'(open_span(loose_spans, r));
    void'(open_span(held_spans, r));
  endfunction

  function automatic void reset_config();
    regs.reset();
    cfg.reset();
  endfunction

  // LATENCY TRACES
  // Each trigger is traced back, by its record, to the word that gave it: the
  // fire level of its engine at its position, and its fraction from the
  // samples. Each word on smp_data is traced back to the lanes by its
  // samples. A figure counts only when exactly one cycle in the window fits,
  // so flat data and configuration changes leave words and triggers untraced
  // rather than wrong. The lanes' side needs the probe of tsb_lane_probe.sv.
  // Without it only trig_out against smp_data is traced, from the ports.
  localparam int TRACE_WINDOW = 8;

  typedef struct {
    int least;
    int most;
    int traced;
    int untraced;
    int ambiguous;
  } trace_t;

  int           trig_expected = TRIG_LATENCY;
  int           smp_expected = SMP_LATENCY;
  trace_t       lane_trig = '{least: NEVER, most: -1, traced: 0, untraced: 0, ambiguous: 0};
  trace_t       port_trig = '{least: NEVER, most: -1, traced: 0, untraced: 0, ambiguous: 0};
  trace_t       lane_smp = '{least: NEVER, most: -1, traced: 0, untraced: 0, ambiguous: 0};
  int           trig_by_lane [LANES];
  int           smp_valid_seen = 0;
  logic [191:0] smp_hist [HISTORY];
  int           smp_hist_cycle [HISTORY];
  int           trace_x_q[$];            // triggers waiting for their word on smp_data
  logic [127:0] trace_record_q[$];

  function automatic bit probed();
    foreach (tsb_probe::bound[k])
      if (tsb_probe::bound[k])
        return 1;
    return 0;
  endfunction

  function automatic void count_trace(ref trace_t trace, input int fits, input int latency, input int expected,
                                      input string what);
    if (fits > 1)
      trace.ambiguous++;
    if (fits != 1) begin
      trace.untraced++;
      return;
    end
    trace.traced++;
    if (latency < trace.least)
      trace.least = latency;
    if (latency > trace.most)
      trace.most = latency;
    if (latency != expected)
      fail($sformatf("%s, %0d cycles, expected %0d", what, latency, expected));
  endfunction

  // With any_valid set, words that a lane marks invalid count too.
  function automatic bit lane_outputs(int c, output logic [47:0] data [LANES], output logic [15:0] level [LANES],
                                      input bit any_valid = 0);
    int slot = c % tsb_probe::DEPTH;
    if (c < 0 || c >= cycle || cycle - c >= tsb_probe::DEPTH)
      return 0;
    for (int k = 0; k < LANES; k++) begin
      if (tsb_probe::stamp[k][slot] != c || (tsb_probe::valid[k][slot] !== 1'b1 && !any_valid))
        return 0;
      if ($isunknown({tsb_probe::data[k][slot], tsb_probe::level[k][slot]}))
        return 0;
      data[k] = tsb_probe::data[k][slot];
      level[k] = tsb_probe::level[k][slot];
    end
    return 1;
  endfunction

  function automatic logic [191:0] reordered(logic [47:0] data [LANES], logic [7:0] map);
    logic [191:0] s;
    for (int m = 0; m < 16; m++)
      s[12*m +: 12] = data[map[2*(m % 4) +: 2]][12*(m / 4) +: 12];
    return s;
  endfunction

  function automatic bit smp_at(int t, output logic [191:0] s);
    s = smp_hist[t % HISTORY];
    return t >= 0 && t < cycle && smp_hist_cycle[t % HISTORY] == t && !$isunknown(s);
  endfunction

  function automatic void trace_word(int t);
    logic [47:0] data [LANES];
    logic [15:0] level [LANES];
    logic [7:0]  maps[$];
    int          fits = 0;
    int          latency = 0;
    if (!probed() || core_in_reset || checker_frozen || t - smp_expected - TRACE_WINDOW < check_from)
      return;
    // Invalid words count here, since the lanes' data register loads them too
    // and a held lane would otherwise leave only the wrong cycles to match.
    for (int d = smp_expected - TRACE_WINDOW; d <= smp_expected + TRACE_WINDOW; d++)
      if (lane_outputs(t - d, data, level, 1)) begin
        bit fit = 0;
        cfg.map.options(t - d, maps);
        foreach (maps[o])
          if (reordered(data, maps[o]) === smp_data)
            fit = 1;
        if (fit) begin
          fits++;
          latency = d;
        end
      end
    if (lane_outputs(t - smp_expected, data, level))
      smp_valid_seen++;
    if (fits == 0)
      return;
    count_trace(lane_smp, fits, latency, smp_expected,
                $sformatf("smp_data in cycle %0d carries the lanes' word of cycle %0d", t, t - latency));
  endfunction

  // One configuration in force over the window, so that the lanes' and the
  // top's thresholds agree.
  function automatic bit settled(int from, int to, output trig_cfg_t setting, output logic [7:0] map);
    trig_cfg_t   tops[$];
    thresholds_t levels[$];
    logic [7:0]  maps[$];
    for (int e = from; e <= to; e++) begin
      cfg.top.options(e, tops);
      cfg.level.options(e, levels);
      cfg.map.options(e, maps);
      if (tops.size() != 1 || levels.size() != 1 || maps.size() != 1 || tops[0].top != levels[0])
        return 0;
    end
    setting = tops[0];
    map = maps[0];
    return 1;
  endfunction

  // Does word s, with previous sample before, give the record's trigger?
  function automatic bit fits_record(logic [191:0] s, logic [11:0] previous, logic [127:0] record,
                                     trig_cfg_t setting, logic [15:0] fire_levels [2]);
    logic [1:0] engines = record[77:76];
    int         i = record[75:72];
    thresh_t    fire = engines[0] ? setting.top[1] : setting.top[3];
    int         n, d;
    for (int e = 0; e < 2; e++)
      if (engines[e] && !fire_levels[e][i])
        return 0;
    if (i > 0)
      previous = s[12*(i-1) +: 12];
    if (fire.sense) begin
      n = int'(previous) - int'(fire.value);
      d = int'(previous) - int'(s[12*i +: 12]);
    end else begin
      n = int'(fire.value) - int'(previous);
      d = int'(s[12*i +: 12]) - int'(previous);
    end
    return fraction(n, d) == record[71:64];
  endfunction

  // From the lanes' output registers to trig_out.
  function automatic void trace_trigger(int x, logic [127:0] record);
    int          i = record[75:72];
    int          fits = 0;
    int          latency = 0;
    trig_cfg_t   setting;
    logic [7:0]  map;
    if (!probed())
      return;
    if (x - 2 * TRACE_WINDOW - 1 < check_from || record[77:76] == 0
        || !settled(x - 2 * TRACE_WINDOW - 1, x, setting, map)) begin
      lane_trig.untraced++;
      return;
    end
    for (int d = 0; d <= 2 * TRACE_WINDOW; d++) begin
      logic [47:0]  data [LANES];
      logic [15:0]  level [LANES];
      logic [47:0]  earlier [LANES];
      logic [15:0]  earlier_level [LANES];
      logic [15:0]  fire_levels [2];
      logic [11:0]  previous = '0;
      if (!lane_outputs(x - d, data, level))
        continue;
      if (lane_outputs(x - d - 1, earlier, earlier_level))
        previous = reordered(earlier, map)[12*15 +: 12];
      for (int m = 0; m < 16; m++)
        for (int e = 0; e < 2; e++)
          fire_levels[e][m] = level[map[2*(m % 4) +: 2]][4*(m / 4) + (e ? 3 : 1)];
      if (fits_record(reordered(data, map), previous, record, setting, fire_levels)) begin
        fits++;
        latency = d;
      end
    end
    if (fits == 1)
      trig_by_lane[map[2*(i % 4) +: 2]]++;
    count_trace(lane_trig, fits, latency, trig_expected,
                $sformatf("trig_out in cycle %0d comes from the lanes' word of cycle %0d", x, x - latency));
  endfunction

  // From trig_out to smp_data, with the levels taken from the samples.
  function automatic void trace_trigger_ports(int x, logic [127:0] record);
    int          expected = smp_expected - trig_expected;
    int          fits = 0;
    int          latency = 0;
    trig_cfg_t   setting;
    logic [7:0]  map;
    if (x - 2 * TRACE_WINDOW - 1 < check_from || record[77:76] == 0
        || !settled(x - 2 * TRACE_WINDOW - 1, x, setting, map)) begin
      port_trig.untraced++;
      return;
    end
    for (int d = expected - TRACE_WINDOW; d <= expected + TRACE_WINDOW; d++) begin
      logic [191:0] s;
      logic [191:0] earlier;
      logic [15:0]  fire_levels [2];
      logic [11:0]  previous = '0;
      if (!smp_at(x + d, s))
        continue;
      if (smp_at(x + d - 1, earlier))
        previous = earlier[12*15 +: 12];
      for (int m = 0; m < 16; m++)
        for (int e = 0; e < 2; e++)
          fire_levels[e][m] = level(s[12*m +: 12], setting.top[e ? 3 : 1]);
      if (fits_record(s, previous, record, setting, fire_levels)) begin
        fits++;
        latency = d;
      end
    end
    count_trace(port_trig, fits, latency, expected,
                $sformatf("the word of the trigger in cycle %0d is on smp_data in cycle %0d", x, x + latency));
  endfunction

  function automatic void trace_cycle(int t);
    smp_hist[t % HISTORY] = smp_data;
    smp_hist_cycle[t % HISTORY] = t;
    trace_word(t);
    while (trace_x_q.size() > 0 && trace_x_q[0] + smp_expected - trig_expected + TRACE_WINDOW < t) begin
      trace_trigger_ports(trace_x_q.pop_front(), trace_record_q.pop_front());
    end
  endfunction

  function automatic void report_latency();
    string lanes = "";
    if (probed()) begin
      for (int k = 0; k < LANES; k++)
        if (!tsb_probe::bound[k])
          fail($sformatf("no probe on the sample outputs of lane %0d", k));
      for (int k = 0; k < LANES; k++)
        if (trig_by_lane[k] > 0)
          lanes = {lanes, lanes == "" ? "" : ",", $sformatf("%0d", k)};
      if (lane_trig.traced > 0)
        $display("trigger latency: min %0d max %0d cycles over %0d triggers, lanes %s (%0d/%0d/%0d/%0d), %0d not traced",
                 lane_trig.least, lane_trig.most, lane_trig.traced, lanes, trig_by_lane[0], trig_by_lane[1],
                 trig_by_lane[2], trig_by_lane[3], lane_trig.untraced);
      else
        $display("trigger latency: no trigger traced, %0d not traced", lane_trig.untraced);
      if (lane_smp.traced > 0)
        $display("smp_data latency: min %0d max %0d cycles over %0d words, %0d ambiguous",
                 lane_smp.least, lane_smp.most, lane_smp.traced, lane_smp.ambiguous);
      else
        $display("smp_data latency: no word traced, %0d ambiguous", lane_smp.ambiguous);
      if (smp_valid_seen > 0 && lane_smp.traced == 0 && lane_smp.ambiguous == 0)
        fail($sformatf("none of %0d valid lane words was found on smp_data within %0d cycles of %0d",
                       smp_valid_seen, TRACE_WINDOW, smp_expected));
    end else begin
      $display("lane output latencies: not traced, the lanes are not probed in this build");
    end
    if (port_trig.traced > 0)
      $display("trig_out to smp_data: min %0d max %0d cycles over %0d triggers, %0d not traced",
               port_trig.least, port_trig.most, port_trig.traced, port_trig.untraced);
    else
      $display("trig_out to smp_data: no trigger traced, %0d not traced", port_trig.untraced);
  endfunction

  // MONITOR
  bit          core_in_reset = 0;
  int          reset_from = NEVER;

  always @(negedge core_clk) begin
    if (cycle >= 0) begin
      if (cycle % 64 == 0)
        forget_config();
      trig_hist[cycle % HISTORY] = trig_out === 1'b1;
      if (trig_out === 1'b1)
        trigger_cycles.push_back(cycle);
      if (trig_out !== smp_trig)
        fail($sformatf("trig_out %b and smp_trig %b differ", trig_out, smp_trig));
      check_control_outputs();
      drive_ready();
      take_record();
      drive_command();
      check_word(cycle);
      trace_cycle(cycle);
    end
  end

  // The configuration model keeps only the writes that a check may still
  // ask about: those of the words still to reach smp_data, of the end of an
  // epoch and of the triggers whose records have not come.
  function automatic void forget_config();
    int oldest = cycle - smp_expected - 2 * TRACE_WINDOW - 16;
    if (checked_to - TRIG_LATENCY - 16 < oldest)
      oldest = checked_to - TRIG_LATENCY - 16;
    if (expected_q.size() > 0 && expected_q[0].x - 2 * TRACE_WINDOW - 8 < oldest)
      oldest = expected_q[0].x - 2 * TRACE_WINDOW - 8;
    if (trace_x_q.size() > 0 && trace_x_q[0] - 2 * TRACE_WINDOW - 8 < oldest)
      oldest = trace_x_q[0] - 2 * TRACE_WINDOW - 8;
    cfg.forget(oldest);
  endfunction

  function automatic void check_control_outputs();
    bit in_reset = core_in_reset && cycle >= reset_from + 8;
    if ($isunknown({cmd_ready, rec_valid, trig_out, smp_trig}) && cycle >= reset_from + 8 && reset_from != NEVER)
      fail("a control output is unknown");
    if (in_reset && (cmd_ready !== 1'b0 || rec_valid !== 1'b0 || trig_out !== 1'b0 || smp_trig !== 1'b0))
      fail($sformatf("control outputs in reset: cmd_ready %b rec_valid %b trig_out %b smp_trig %b",
                     cmd_ready, rec_valid, trig_out, smp_trig));
  endfunction

  function automatic void drive_ready();
    if (ready_noise)
      rec_ready = 1'($urandom);
    else if (ready_script.size() > 0)
      rec_ready = ready_script.pop_front();
    else
      case (ready_mode)
        READY_HIGH:   rec_ready = 1'b1;
        READY_LOW:    rec_ready = 1'b0;
        READY_RANDOM: rec_ready = ($urandom % 100) < ready_percent;
        default:      rec_ready = 1'b1;
      endcase
  endfunction

  function automatic void take_record();
    if (ready_noise || core_in_reset) begin
      record_waiting = 0;
      return;
    end
    if (record_waiting && (rec_valid !== 1'b1 || rec_data !== last_record))
      fail($sformatf("record changed before it was taken: %s then %s (valid %b)",
                     format_record(last_record), format_record(rec_data), rec_valid));
    record_waiting = rec_valid === 1'b1 && rec_ready !== 1'b1;
    last_record = rec_data;
    if (rec_valid !== 1'b1 || rec_ready !== 1'b1)
      return;
    record_transfers.push_back(cycle + 1);
    if (verbose)
      $display("RECORD edge %0d %s", cycle + 1, format_record(rec_data));
    record_kinds.push_back(rec_data[127:124]);
    if (rec_data[123:78] != '0)
      fail($sformatf("record bits 123:78 are not 0: %032h", rec_data));
    if (rec_data[127:124] == KIND_TRIGGER) begin
      received_q.push_back(rec_data);
      received_cycle_q.push_back(cycle + 1);
      reconcile();
    end else if (rec_data[127:124] == KIND_RESPONSE) begin
      read_t expected;
      responses++;
      if (rec_data[77:48] != '0)
        fail($sformatf("read response bits 77:48 are not 0: %032h", rec_data));
      if (pending_reads.size() == 0) begin
        fail($sformatf("read response with no read outstanding: %032h", rec_data));
        return;
      end
      expected = pending_reads.pop_front();
      if (rec_data[47:32] != {4'b0, 4'(expected.target), 8'(expected.index)})
        fail($sformatf("read response address 0x%04h, expected target %0d index 0x%02h",
                       rec_data[47:32], expected.target, expected.index));
      if (expected.exact && rec_data[31:0] !== expected.value)
        fail($sformatf("read of target %0d index 0x%02h returned 0x%08h, expected 0x%08h",
                       expected.target, expected.index, rec_data[31:0], expected.value));
      read_data[expected.id] = rec_data[31:0];
      read_edge[expected.id] = cycle + 1;
    end else begin
      fail($sformatf("record of unknown kind: %032h", rec_data));
    end
  endfunction

  function automatic void drive_command();
    if (command_noise) begin
      cmd_valid = 1'($urandom);
      cmd_data = $urandom;
      return;
    end
    if (command_q.size() > 0 && gap_left == 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_q[0].word;
      if (cmd_ready === 1'b1) begin
        command_t sent = command_q.pop_front();
        if (sent.id != 0)
          accepted_edge[sent.id] = cycle + 1;
        if (sent.is_read) begin
          reads_accepted++;
          pending_reads.push_back(read_info[sent.id]);
        end
        gap_left = command_gap > 0 ? int'($urandom % (command_gap + 1)) : 0;
      end
    end else begin
      cmd_valid = 1'b0;
      cmd_data = $urandom;
      if (gap_left > 0)
        gap_left--;
    end
  endfunction

  // TEST PROGRAM
  `include "tsb_tests.svh"

  initial begin
    real period_ns;
    int failures;

    if ($value$plusargs("test=%s", test_name))
      ;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("trig_latency=%d", trig_expected))
      ;
    if ($value$plusargs("smp_latency=%d", smp_expected))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    quarter_ps = period_ps / 4;

    foreach (rx_rst_n[k])
      rx_rst_n[k] = 1'b0;
    reset_config();
    for (int k = 0; k < LANES; k++) begin
      rx_offset_ps[k] = 0;
      rx_stretch_ps[k] = 0;
      rx_trim_ps[k] = 0;
      rx_cycle[k] = 0;
      phase_requests[k] = 0;
      phase_taken[k] = 0;
      phase_checked[k] = 0;
      phase_seen[k] = -1;
      link_edge_ps[k] = 0;
    end
    foreach (cover_mode[i])
      cover_mode[i] = 0;
    foreach (cover_sense[e, s])
      cover_sense[e][s] = 0;
    foreach (cover_exact[s]) begin
      cover_exact[s] = 0;
      cover_previous_on[s] = 0;
    end
    foreach (trig_hist[i])
      trig_hist[i] = 0;
    foreach (trig_by_lane[k])
      trig_by_lane[k] = 0;
    foreach (smp_hist_cycle[i])
      smp_hist_cycle[i] = -1;

    failures = selftest();
    if (failures != 0)
      fail($sformatf("model self-test: %0d failures", failures));

    $display("RUN test=%s period %0d ps", test_name, period_ps);
    fork
      begin
        wait (cycle >= watchdog);
        fail($sformatf("watchdog after %0d cycles", watchdog));
        finish();
      end
      begin
        wait (errors > 25);
        finish();
      end
    join_none
    clocks_running = 1;
    run_test();
    finish();
  end

  task automatic finish();
    report_latency();
    for (int k = 0; k < LANES; k++)
      if (phase_requests[k] > 0 && phase_checked[k] == 0)
        fail($sformatf("the phase of link %0d was set and never measured", k));
    $display("link phases: %0d %0d %0d %0d ps at the last of %0d edge checks", phase_seen[0], phase_seen[1],
             phase_seen[2], phase_seen[3], phase_checked[0] + phase_checked[1] + phase_checked[2] + phase_checked[3]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

endmodule
