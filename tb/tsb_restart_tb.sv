`timescale 1ps/1ps

module tsb_restart_tb;
  localparam int LANES       = 4;
  localparam int GAIN_PS     = 18;         // link period short of the core's
  localparam int PHASE_STEP  = 16;         // below GAIN_PS, so no phase is missed
  localparam int LATEST      = 15;         // reset positions, in link edges after a start
  localparam int RESET_EDGES = 40;
  localparam int SETTLE      = 40;
  localparam int SEEN_WITHIN = 8;          // core cycles for the read side to see a link reset

  // RUN SETTINGS
  int period_ps = 889;
  int link_period_ps;
  int link_high_ps;
  int cycle = -1;
  bit clocks_running = 0;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [LANES-1:0] rx_clk;
  wire  [127:0] rec_data;
  wire          rec_valid;
  wire          cmd_ready;
  wire          trig_out;
  wire  [191:0] smp_data;
  wire          smp_trig;
  wire  [23:0]  scan_out;

  initial begin
    forever begin
      wait (clocks_running);
      #(period_ps - period_ps / 2) core_clk = 1'b1;
      #(period_ps / 2) core_clk = 1'b0;
    end
  end

  realtime core_rise;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_rise = $realtime;
  end

  tsb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (24'd0),
    .rx_frame0  (1'b0),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (24'd0),
    .rx_frame1  (1'b0),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (24'd0),
    .rx_frame2  (1'b0),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (24'd0),
    .rx_frame3  (1'b0),
    .smp_data   (smp_data),
    .smp_trig   (smp_trig),
    .cmd_data   (32'd0),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b0),
    .trig_out   (trig_out),
    .scan_en    (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // ELASTIC BUFFER SIDES
  // The entry write enable is sampled half a link cycle before the edge that
  // writes, and word_valid half a core cycle after the edge that sets it.
  wire [LANES-1:0] writing = {dut.u_lane3.u_elastic.writing, dut.u_lane2.u_elastic.writing,
                              dut.u_lane1.u_elastic.writing, dut.u_lane0.u_elastic.writing};
  wire [LANES-1:0] word_valid = {dut.u_lane3.u_elastic.word_valid, dut.u_lane2.u_elastic.word_valid,
                                 dut.u_lane1.u_elastic.word_valid, dut.u_lane0.u_elastic.word_valid};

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

  // LINKS
  // A phase request lengthens one low phase until the next rising edge lies
  // the given time after a rising edge of core_clk.
  bit align [LANES];
  int align_ps [LANES];

  for (genvar k = 0; k < LANES; k++) begin : link
    initial begin
      rx_clk[k] = 1'b0;
      wait (clocks_running);
      forever begin
        if (align[k]) begin
          @(posedge core_clk);
          #(align_ps[k]);
          align[k] = 0;
        end
        rx_clk[k] = 1'b1;
        #(link_high_ps) rx_clk[k] = 1'b0;
        #(link_period_ps - link_high_ps);
      end
    end
  end

  task automatic link_edges(int k, int count, bit rising);
    repeat (count)
      case (k)
        0: if (rising) @(posedge rx_clk[0]); else @(negedge rx_clk[0]);
        1: if (rising) @(posedge rx_clk[1]); else @(negedge rx_clk[1]);
        2: if (rising) @(posedge rx_clk[2]); else @(negedge rx_clk[2]);
        default: if (rising) @(posedge rx_clk[3]); else @(negedge rx_clk[3]);
      endcase
  endtask

  // COUNTS
  // Each link reset is one window, from the start before it to the reset's
  // release: entries written, words read before rx_rst_n fell, words read
  // after it, and the last cycle of a word after it.
  int written [LANES];
  int read_before [LANES];
  int read_after [LANES];
  int last_after [LANES];
  int fell_at [LANES];
  bit in_reset [LANES];

  for (genvar k = 0; k < LANES; k++) begin : count
    always @(negedge rx_clk[k])
      if (writing[k])
        written[k]++;

    always @(negedge core_clk)
      if (word_valid[k]) begin
        if (in_reset[k]) begin
          read_after[k]++;
          last_after[k] = cycle;
        end else begin
          read_before[k]++;
        end
      end
  end

  function automatic string counted(int count, string one, string many);
    return $sformatf("%0d %s", count, count == 1 ? one : many);
  endfunction

  // FIGURES
  int restarts = 0;
  int by_written [3];                      // restarts after 0, 1 and 2 or more entries
  int words_after [3];
  int latest_word = 0;

  // One link reset r link edges after a start. The reset is asserted and
  // released half a link cycle after a rising edge, clear of the capture.
  task automatic restart_link(int k, int r, string start);
    int kind;
    int phase_ps;
    string place;

    link_edges(k, r, 1);
    phase_ps = int'($realtime - core_rise);
    link_edges(k, 1, 0);
    rx_rst_n[k] = 1'b0;
    in_reset[k] = 1;
    fell_at[k] = cycle;
    link_edges(k, RESET_EDGES, 1);
    link_edges(k, 1, 0);

    kind = written[k] < 2 ? written[k] : 2;
    restarts++;
    by_written[kind]++;
    words_after[kind] += read_after[k];
    if (read_after[k] > 0 && last_after[k] - fell_at[k] > latest_word)
      latest_word = last_after[k] - fell_at[k];
    place = $sformatf("lane %0d, rx_rst_n %0d link edges after a %s (link edge %0d ps after core_clk)",
                      k, r, start, phase_ps);
    if (written[k] < 2 && read_before[k] + read_after[k] > 0)
      fail($sformatf("%s: %s after rx_rst_n fell and %0d before, from a start that wrote %s and cannot reach a fill of 2",
                     place, counted(read_after[k], "word", "words"), read_before[k], counted(written[k], "entry", "entries")));
    else if (read_before[k] + read_after[k] > written[k])
      fail($sformatf("%s: %s from %s written", place, counted(read_before[k] + read_after[k], "word", "words"),
                     counted(written[k], "entry", "entries")));
    if (read_after[k] > 0 && last_after[k] - fell_at[k] > SEEN_WITHIN)
      fail($sformatf("%s: a word %0d cycles after rx_rst_n fell", place, last_after[k] - fell_at[k]));

    rx_rst_n[k] = 1'b1;
    written[k] = 0;
    read_before[k] = 0;
    read_after[k] = 0;
    in_reset[k] = 0;
  endtask

  // TEST PROGRAM
  // Every link runs fast, so it gains an edge on core_clk once in about 48
  // cycles. Each round resets the core, restarts every link r edges after
  // the core reset's release, and restarts it again r edges after the link
  // reset's release. The rounds step r over 0 to LATEST and the links'
  // phase at the release over the period, lane k a quarter period on.
  task automatic round(int r, int phase_ps);
    core_rst_n = 1'b0;
    foreach (rx_rst_n[k])
      if (!rx_rst_n[k])
        fail($sformatf("lane %0d still in reset at a new round", k));
    repeat (4) @(posedge core_clk);
    for (int k = 0; k < LANES; k++) begin
      align_ps[k] = (phase_ps + k * link_period_ps / 4) % link_period_ps;
      align[k] = 1;
    end
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      written[k] = 0;
      read_before[k] = 0;
      read_after[k] = 0;
    end

    for (int k = 0; k < LANES; k++)
      fork
        automatic int lane = k;
        begin
          restart_link(lane, r, "core reset");
          restart_link(lane, r, "link reset");
        end
      join_none
    wait fork;
    repeat (SETTLE) @(posedge core_clk);
  endtask

  initial begin
    real period_ns;
    int phases;

    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = int'(period_ns * 1000.0 + 0.5);
    link_period_ps = period_ps - GAIN_PS;
    link_high_ps = link_period_ps / 2;
    phases = (link_period_ps / 4 + PHASE_STEP - 1) / PHASE_STEP;
    $display("RUN restart, core period %0d ps, links %0d ps", period_ps, link_period_ps);

    clocks_running = 1;
    repeat (RESET_EDGES) @(posedge core_clk);
    rx_rst_n = '1;

    for (int r = 0; r <= LATEST; r++)
      for (int p = 0; p < phases; p++)
        round(r, p * PHASE_STEP);

    $display("link restarts: %0d, after 0 / 1 / 2 or more entries written: %0d / %0d / %0d",
             restarts, by_written[0], by_written[1], by_written[2]);
    $display("words after rx_rst_n fell: %0d / %0d / %0d, the last %0d cycles after it",
             words_after[0], words_after[1], words_after[2], latest_word);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
