diff --git a/model/tsb_model.sv b/model/tsb_model.sv
index 15c837f..9fe6437 100644
--- a/model/tsb_model.sv
+++ b/model/tsb_model.sv
@@ -68,7 +68,7 @@ package tsb_model;
   typedef struct packed {
     logic          enable;
     logic [1:0]    mode;
-    logic [15:0]   holdoff;
+    logic [31:0]   holdoff;
     thresh_t [3:0] lane;         // copies used by the level compares
     thresh_t [3:0] top;          // copies used by the interpolation
   } trig_cfg_t;
@@ -77,7 +77,7 @@ package tsb_model;
     logic        armed_a;
     logic        armed_b;
     logic        qualified;
-    logic [16:0] holdoff_left;
+    logic [32:0] holdoff_left;
     logic [11:0] last;           // last sample of the previous valid word
   } engine_t;
 
@@ -405,7 +405,7 @@ package tsb_model;
       /*verilator no_inline_task*/
       case (index)
         TOP_CTRL:    return 32'h0000_0007;
-        TOP_HOLDOFF: return 32'h0000_FFFF;
+        TOP_HOLDOFF: return 32'hFFFF_FFFF;
         TOP_REORDER: return 32'h0000_00FF;
         TOP_THRESH0, TOP_THRESH0 + 1, TOP_THRESH0 + 2, TOP_THRESH0 + 3: return 32'h0001_0FFF;
         default:     return 32'h0;
@@ -779,7 +779,7 @@ package tsb_model;
             top_change = 1;
           end
           TOP_HOLDOFF: begin
-            top_value.holdoff = data[15:0];
+            top_value.holdoff = data;
             top_change = 1;
           end
           TOP_REORDER: begin
diff --git a/rtl/tsb.v b/rtl/tsb.v
index 12601b1..3ca0740 100644
--- a/rtl/tsb.v
+++ b/rtl/tsb.v
@@ -162,7 +162,7 @@ module tsb (
   // COMMANDS AND REGISTERS
   wire        enable;
   wire [1:0]  mode;
-  wire [15:0] holdoff;
+  wire [31:0] holdoff;
   wire [7:0]  reorder_map;
   wire [11:0] threshold_a;
   wire        sense_a;
diff --git a/rtl/tsb_command.v b/rtl/tsb_command.v
index b082dd9..09de1c3 100644
--- a/rtl/tsb_command.v
+++ b/rtl/tsb_command.v
@@ -11,7 +11,7 @@ module tsb_command (
   // top registers
   output reg         enable,
   output reg [1:0]   mode,
-  output reg [15:0]  holdoff,
+  output reg [31:0]  holdoff,
   output reg [7:0]   reorder_map,
   output     [11:0]  threshold_a,
   output             sense_a,
@@ -170,7 +170,7 @@ module tsb_command (
     if (rst) begin
       enable       <= 1'b0;
       mode         <= 2'd0;
-      holdoff      <= 16'd0;
+      holdoff      <= 32'd0;
       reorder_map  <= 8'hE4;
       thresh_value <= 48'd0;
       thresh_sense <= 4'd0;
@@ -179,7 +179,7 @@ module tsb_command (
     end else if (top_write) begin
       case (write_index)
         8'h01: {mode, enable} <= stage_data[2:0];
-        8'h02: holdoff <= stage_data[15:0];
+        8'h02: holdoff <= stage_data;
         8'h03: reorder_map <= stage_data[7:0];
         8'h04: {thresh_sense[0], thresh_value[11:0]} <= {stage_data[16], stage_data[11:0]};
         8'h05: {thresh_sense[1], thresh_value[23:12]} <= {stage_data[16], stage_data[11:0]};
@@ -281,7 +281,7 @@ module tsb_command (
     case (read_index)
       8'h00: top_data = 32'h0054_5342;
       8'h01: top_data = {29'd0, mode, enable};
-      8'h02: top_data = {16'd0, holdoff};
+      8'h02: top_data = holdoff;
       8'h03: top_data = {24'd0, reorder_map};
       8'h04: top_data = {15'd0, thresh_sense[0], 4'd0, thresh_value[11:0]};
       8'h05: top_data = {15'd0, thresh_sense[1], 4'd0, thresh_value[23:12]};
diff --git a/rtl/tsb_trigger.v b/rtl/tsb_trigger.v
index 3e05d71..c2b929d 100644
--- a/rtl/tsb_trigger.v
+++ b/rtl/tsb_trigger.v
@@ -7,7 +7,7 @@ module tsb_trigger (
   input  wire         word_valid,
   input  wire         enable,
   input  wire [1:0]   mode,
-  input  wire [15:0]  holdoff,
+  input  wire [31:0]  holdoff,
   input  wire [11:0]  threshold_a,
   input  wire [11:0]  threshold_b,
   input  wire         sense_a,
@@ -38,7 +38,7 @@ module tsb_trigger (
   // cycles to take effect, which leaves room for this one.
   reg        enable_reg;
   reg [1:0]  mode_reg;
-  reg [15:0] holdoff_reg;
+  reg [31:0] holdoff_reg;
 
   always @(posedge clk) begin
     enable_reg <= enable;
@@ -122,7 +122,7 @@ module tsb_trigger (
 
   reg        qualified;           // A has fired since the last trigger
   reg        blocked;             // holdoff running, equal to remaining != 0
-  reg [15:0] remaining;
+  reg [31:0] remaining;
 
   // fires at earlier samples
   wire [15:0] a_earlier;
@@ -191,14 +191,14 @@ module tsb_trigger (
   // holdoff in words, counted every cycle
   always @(posedge clk) begin
     if (rst) begin
-      remaining <= 16'd0;
+      remaining <= 32'd0;
       blocked <= 1'b0;
     end else if (fire) begin
       remaining <= holdoff_reg;
       blocked <= |holdoff_reg;
     end else if (blocked) begin
-      remaining <= remaining - 16'd1;
-      blocked <= |remaining[15:1];
+      remaining <= remaining - 32'd1;
+      blocked <= |remaining[31:1];
     end
   end
 
diff --git a/tb/README.rst b/tb/README.rst
index df3fed9..d48afb0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,9 +14,61 @@ Runs
 
 The sign-off allows twelve runs, and the list already has twelve. The reset
 sweep below therefore runs inside the ``rx_reset`` run, after the fixed
-restarts of that test. ``+test=reset_sweep`` runs the sweep alone by hand. The
-links can send 65,536 words, since the ``rx_reset`` run now lasts about 37,300
-cycles.
+restarts of that test, and the long holdoffs below run inside ``modes``,
+``timestamp`` and ``core_reset``. ``+test=reset_sweep`` runs the sweep alone by
+hand. The links can send 163,840 words, since the ``modes`` run now lasts about
+137,000 cycles.
+
+Long holdoffs
+-------------
+
+``HOLDOFF`` has 32 bits from release 1.1, and a holdoff can last longer than
+the 65,535 words of release 1.0. We test holdoffs just below, at and above
+that width, and one of 100,000 words. In each case every valid word of the
+stimulus has a trigger candidate, so the trigger in cycle x that starts a
+holdoff of h words must be followed by the next one in cycle x+h+1 exactly.
+The test checks this on ``trig_out``, and the model must also find the
+candidate of cycle x+h blocked and that of cycle x+h+1 fired.
+
+Two more things happen inside each holdoff:
+
+* One link restarts and its lane is held until ``DESKEW`` is written again,
+  so that the holdoff counts invalid words too. The top's ``STATUS`` must show
+  the lane's valid bit low.
+* ``HOLDOFF`` is written with another value. The holdoff after word n uses
+  the value in force for word n, so the running holdoff must end where it
+  would have, and the next trigger's holdoff must take the new value.
+
+================  ===========  =====================  ==================
+Holdoff (words)   Run          Written while it runs  Next trigger after
+================  ===========  =====================  ==================
+65,535            modes        65,536                 65,537 words
+65,536            modes        0                      1 word
+65,537            core_reset   5                      6 words
+100,000           timestamp    2                      3 words
+================  ===========  =====================  ==================
+
+Triggers are disabled while ``HOLDOFF`` is set up for each case, so that the
+first trigger after the enable is known to start the holdoff. The
+``core_reset`` run also reads back all ones and values that differ in bits
+31:16 (0x5A5A_0000, 0xA5A5_1234, 0x0001_0000, 0x8000_FFFF and 0xFFFF_0000).
+It then resets the core 100 cycles into a holdoff of 196,608 words, after
+which ``HOLDOFF`` must read 0 and triggers must come as soon as the lanes are
+running again.
+
+The three runs grew as follows.
+
+===========  ===================  ===================
+Run          Release 1.0 cycles   Release 1.1 cycles
+===========  ===================  ===================
+modes        5,896                137,042
+timestamp    2,010                102,074
+core_reset   5,273                71,441
+===========  ===================  ===================
+
+All twelve runs now take about 404,000 cycles. At about 13,000 cycles per
+second on a netlist, the longest run takes about 11 s there and the whole
+bench about 31 s.
 
 Latency traces
 --------------
@@ -92,6 +144,14 @@ The two patches are the sign-off's lane mutants 28 and 104, applied by hand.
 The bad inputs of the checks added for the further draws are listed with
 those checks below.
 
+The long holdoffs and the read-backs were run against the release 1.0 RTL,
+whose ``HOLDOFF`` has 16 bits. The ``modes`` run fails on the holdoff of
+65,536 words, which that RTL cuts to 0, the ``timestamp`` run on the holdoff
+of 100,000 words, cut to 34,464, and the ``core_reset`` run on the first
+read-back, which gives 0x0000_FFFF for all ones. With the read-backs left out,
+``core_reset`` fails on the holdoff of 65,537 words, cut to 1. The other nine
+runs pass there.
+
 Reset sweep
 -----------
 
diff --git a/tb/tsb_tb.sv b/tb/tsb_tb.sv
index b1e59a3..d3c7550 100644
--- a/tb/tsb_tb.sv
+++ b/tb/tsb_tb.sv
@@ -17,7 +17,7 @@ endpackage
 module tsb_tb;
   import tsb_model::*;
 
-  localparam int WORDS       = 65536;       // channel words the links can send
+  localparam int WORDS       = 163840;      // channel words the links can send
   localparam int HISTORY     = 4096;
   localparam int NEVER       = 32'h3FFF_FFFF;
   localparam int MAX_BRANCH  = 256;
@@ -421,6 +421,12 @@ module tsb_tb;
   int      measured = 0;
   int      measured_valid = 0;
 
+  // trig_out pulses, and the model's view of chosen words
+  typedef enum {CANDIDATE_NONE, CANDIDATE_BLOCKED, CANDIDATE_FIRED} candidate_t;
+  int         trigger_cycles[$];
+  candidate_t candidate_expected [int];   // by trigger cycle
+  candidate_t candidate_seen [int];
+
   // coverage of the trigger stimulus
   int cover_mode [4];
   int cover_position0 = 0;
@@ -612,6 +618,15 @@ module tsb_tb;
 
     if (shown_set)
       note_coverage(shown, top_options[0], dut);
+    if (shown_set && candidate_expected.exists(x))
+      candidate_seen[x] = shown.fired && dut ? CANDIDATE_FIRED : shown.blocked ? CANDIDATE_BLOCKED : CANDIDATE_NONE;
+  endfunction
+
+  function automatic int trigger_after(int after);
+    int found = -1;
+    for (int i = trigger_cycles.size() - 1; i >= 0 && trigger_cycles[i] > after; i--)
+      found = trigger_cycles[i];
+    return found;
   endfunction
 
   function automatic string describe(logic [191:0] s, int validity);
@@ -1065,6 +1080,8 @@ module tsb_tb;
   always @(negedge core_clk) begin
     if (cycle >= 0) begin
       trig_hist[cycle % HISTORY] = trig_out === 1'b1;
+      if (trig_out === 1'b1)
+        trigger_cycles.push_back(cycle);
       if (trig_out !== smp_trig)
         fail($sformatf("trig_out %b and smp_trig %b differ", trig_out, smp_trig));
       check_control_outputs();
diff --git a/tb/tsb_tests.svh b/tb/tsb_tests.svh
index ac8e263..5d8e6ac 100644
--- a/tb/tsb_tests.svh
+++ b/tb/tsb_tests.svh
@@ -279,6 +279,82 @@
              triggers_seen, records_matched, dropped, responses, valid_words);
   endtask
 
+  // LONG HOLDOFFS
+  task automatic next_trigger(int after, int limit, output int x);
+    x = trigger_after(after);
+    while (x < 0 && cycle <= after + limit) begin
+      @(negedge core_clk);
+      x = trigger_after(after);
+    end
+    if (x < 0)
+      fail($sformatf("no trigger within %0d cycles after cycle %0d", limit, after));
+  endtask
+
+  // Triggers are disabled while HOLDOFF changes, so that the first trigger
+  // after the enable is the first with the new value. A write accepted at
+  // edge t can act on the trigger of cycle t and acts on every trigger from
+  // cycle t+24.
+  task automatic start_holdoff(logic [31:0] h, int mode, output int x);
+    int edge_index;
+    write_reg(TARGET_TOP, TOP_CTRL, {29'b0, 2'(mode), 1'b0}, edge_index);
+    wait_until(edge_index + 24);
+    write_reg(TARGET_TOP, TOP_HOLDOFF, h, edge_index);
+    wait_until(edge_index + 24);
+    write_reg(TARGET_TOP, TOP_CTRL, {29'b0, 2'(mode), 1'b1}, edge_index);
+    next_trigger(edge_index - 1, 400, x);
+  endtask
+
+  // Link k restarts, so that every word is invalid until its DESKEW is
+  // written again.
+  task automatic restart_link(int k);
+    int loose = open_span(loose_spans, cycle);
+    int hold;
+    hold_words.push_back('{from: now_word() + 6, to: NEVER});
+    hold = hold_words.size() - 1;
+    pulse_resets(0, 4'(1 << k), 32, 0, 0, -1);
+    wait_cycles(16);
+    check_read(TARGET_TOP, TOP_STATUS, 32'h0F, 32'h0F & ~(32'h1 << k), "lane valid bits after a link restart");
+    // a mark that meets the restart is lost
+    wait_cycles(40);
+    wait_mark();
+    read_marks();
+    write_deskew(4'hF, 0);
+    hold_words[hold].to = deskew_edge;
+    close_span(loose_spans, loose, deskew_edge + 64);
+    wait_cycles(40);
+    check_read(k + 1, LANE_STATUS, 32'h76, 32'h50, "STATUS after DESKEW");
+    write(k + 1, LANE_STATUS, 32'h40);
+  endtask
+
+  // The trigger in cycle x0 holds off h words. Every word of the stimulus
+  // has a candidate, so the next trigger must come in cycle x0 + h + 1 and
+  // the model must find the candidate of cycle x0 + h blocked. Link k
+  // restarts inside the holdoff, and HOLDOFF is then written with the value
+  // for later triggers.
+  task automatic hold_off(int x0, int h, int k, logic [31:0] later, output int x1);
+    candidate_expected[x0 + h] = CANDIDATE_BLOCKED;
+    candidate_expected[x0 + h + 1] = CANDIDATE_FIRED;
+    if (watchdog < x0 + h + 14000)
+      watchdog = x0 + h + 14000;
+    wait_until(x0 + 200);
+    restart_link(k);
+    set_holdoff(later);
+    next_trigger(x0, h + 200, x1);
+    if (x1 != x0 + h + 1)
+      fail($sformatf("the holdoff of %0d words from the trigger in cycle %0d ended in cycle %0d, expected %0d",
+                     h, x0, x1, x0 + h + 1));
+    note($sformatf("holdoff of %0d words from cycle %0d to %0d", h, x0, x1));
+  endtask
+
+  // Run after end_run, once the model has seen every word.
+  task automatic check_candidates();
+    foreach (candidate_expected[x])
+      if (!candidate_seen.exists(x) || candidate_seen[x] != candidate_expected[x])
+        fail($sformatf("the model gives %s for the word of cycle %0d, the test expects %s",
+                       candidate_seen.exists(x) ? candidate_seen[x].name() : "no check",
+                       x, candidate_expected[x].name()));
+  endtask
+
   // LINK PRESETS
   task automatic links_same_skew();
     for (int k = 0; k < LANES; k++)
@@ -663,6 +739,7 @@
   // TRIGGER MODES
   task automatic test_modes();
     int w;
+    int x, x_next;
     links_delays(2, 0, 1, 3);
     links_phases(0, 222, 444, 666);
     start(0, 1);
@@ -731,9 +808,21 @@
     src.put_samples(w + 200, 0, '{3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 3500, 1900});
     src.fill_flat(w + 201, w + 260, 1900);
     probe_levels(w + 260);
+
+    // holdoffs of 65,535 and 65,536 words, each changed while it runs
+    set_engines(1000, 2000, 0, 4095, 4095, 0);
+    src.fill_square(now_word() + 10, WORDS, 500, 3500, 16, 8);
+    start_holdoff(65535, 0, x);
+    hold_off(x, 65535, 0, 65536, x);
+    hold_off(x, 65536, 3, 0, x);
+    next_trigger(x, 40, x_next);
+    if (x_next != x + 1)
+      fail($sformatf("trigger in cycle %0d after HOLDOFF 0, expected %0d", x_next, x + 1));
+
     set_ctrl(0, 0);
     check_lanes_clean("lane STATUS at the end");
     end_run();
+    check_candidates();
 
     require(cover_mode[0], 5, "triggers in mode A");
     require(cover_mode[1], 2, "triggers in mode B");
@@ -941,6 +1030,7 @@
   task automatic test_timestamp();
     longint loads[$];
     logic [31:0] low, high;
+    int x, x_next;
 
     links_delays(1, 1, 0, 0);
     links_phases(50, 250, 450, 650);
@@ -988,9 +1078,18 @@
     wait_cycles(2);
     check_stamp_pair(40);
     wait_cycles(50);
+
+    // a holdoff of 100,000 words, shortened to 2 for later triggers
+    start_holdoff(100000, 0, x);
+    hold_off(x, 100000, 1, 2, x);
+    next_trigger(x, 40, x_next);
+    if (x_next != x + 3)
+      fail($sformatf("trigger in cycle %0d after HOLDOFF 2, expected %0d", x_next, x + 3));
+
     set_ctrl(0, 0);
     check_lanes_clean("lane STATUS at the end");
     end_run();
+    check_candidates();
     require(triggers_seen, 300, "triggers");
   endtask
 
@@ -1382,6 +1481,7 @@
     int w;
     int id;
     logic [31:0] data;
+    int x, x_next;
 
     links_same_skew();
     links_delays(1, 3, 0, 2);
@@ -1426,10 +1526,31 @@
     bring_up(1, 1, 0);
     load_stamp(64'h0000_0000_0000_0000);
     set_engines(1300, 2500, 0, 2800, 1600, 1);
+
+    // a holdoff of 65,537 words, shortened to 5 for later triggers
+    src.fill_square(now_word() + 10, WORDS, 500, 3500, 16, 8);
+    start_holdoff(65537, 2, x);
+    hold_off(x, 65537, 2, 5, x);
+    next_trigger(x, 40, x_next);
+    if (x_next != x + 6)
+      fail($sformatf("trigger in cycle %0d after HOLDOFF 5, expected %0d", x_next, x + 6));
+
+    // a core reset ends a holdoff of 196,608 words
+    start_holdoff(32'h0003_0000, 2, x);
+    wait_cycles(100);
+    pulse_resets(1, 4'h0, 32, 0, TARGET_TOP, TOP_HOLDOFF);
+    id = first_id;
+    wait_read(id, data);
+    if (data != 0)
+      fail($sformatf("HOLDOFF after the core reset reads 0x%08h", data));
+    bring_up(1, 1, 0);
+    load_stamp(64'h0000_0000_0000_0000);
+    set_engines(1300, 2500, 0, 2800, 1600, 1);
     set_holdoff(5);
     w = now_word() + 20;
     src.fill_sine(w, WORDS, 2048.0, 1800.0, 57.1, 80);
     set_ctrl(1, 2);
+    next_trigger(cycle, 200, x);
     ready_mode = READY_RANDOM;
     ready_percent = 70;
 
@@ -1469,6 +1590,7 @@
     wait_cycles(300);
     set_ctrl(0, 2);
     end_run();
+    check_candidates();
     require(triggers_seen, 20, "triggers");
   endtask
 
@@ -1481,6 +1603,8 @@
   task automatic registers_after_reset();
     int lane_index [$] = '{LANE_CTRL, LANE_DESKEW, LANE_GAIN, LANE_OFFSET, 8'h06, 8'h07,
                            LANE_PHASE, 8'h2E, 8'h48, 8'hFF};
+    logic [31:0] holdoff_values [$] = '{32'h5A5A_0000, 32'hA5A5_1234, 32'h0001_0000, 32'h8000_FFFF,
+                                        32'hFFFF_0000};
     for (int i = 0; i < 16; i++)
       probe(TARGET_TOP, i);
     check_read(TARGET_TOP, TOP_STATUS, 32'hFFFF_FFFF, 32'h10, "top STATUS after reset");
@@ -1516,6 +1640,11 @@
     write(6, 8'h01, 32'hFFFF_FFFF);
     command_q.push_back('{word: 32'h0000_0101, id: 0, is_read: 0});
     command_q.push_back('{word: 32'hC000_0102, id: 0, is_read: 0});
+    check_read(TARGET_TOP, TOP_HOLDOFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "HOLDOFF after a write of all ones");
+    foreach (holdoff_values[i]) begin
+      write(TARGET_TOP, TOP_HOLDOFF, holdoff_values[i]);
+      check_read(TARGET_TOP, TOP_HOLDOFF, 32'hFFFF_FFFF, holdoff_values[i], "HOLDOFF");
+    end
     for (int i = 0; i < 12; i++)
       probe(TARGET_TOP, i);
     for (int k = 0; k < LANES; k++) begin
