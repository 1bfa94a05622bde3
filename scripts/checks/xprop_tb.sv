`timescale 1ps/1ps
module xprop_tb;

  localparam int HALF = 444;        // 888 ps for the 888.9 ps core clock
  localparam int RESET_CYCLES = 40; // the specification asks for 32 of each clock
  localparam int MINIMUM = 32;
  localparam int RUN_CYCLES = 200;

  // CLOCKS
  // The links share the core frequency at phases of their own.
  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  always #HALF core_clk = ~core_clk;
  for (genvar k = 0; k < 4; k++) begin : g_link_clock
    initial begin
      #(97 + 181 * k);
      forever #HALF rx_clk[k] = ~rx_clk[k];
    end
  end

  // INPUTS
  // Every input carries known values from time 0: the links random data,
  // the command stream idle, the record stream ready at random.
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;
  logic [23:0] rx_data [4];
  logic [3:0] rx_frame;
  logic [31:0] cmd_data;
  logic rec_ready;
  logic [23:0] scan_in;

  for (genvar k = 0; k < 4; k++) begin : g_link_data
    initial begin
      rx_data[k] = $urandom;
      rx_frame[k] = $urandom_range(1, 0);
      forever begin
        @(rx_clk[k]);
        #(HALF / 2);
        rx_data[k] = $urandom;
        rx_frame[k] = $urandom_range(1, 0);
      end
    end
  end

  initial begin
    cmd_data = $urandom;
    rec_ready = 1'b1;
    scan_in = $urandom;
    forever begin
      @(posedge core_clk);
      #(HALF / 2);
      cmd_data = $urandom;
      rec_ready = $urandom_range(1, 0);
      scan_in = $urandom;
    end
  end

  // DESIGN
  wire cmd_ready;
  wire rec_valid;
  wire smp_trig;
  wire trig_out;

  tsb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data0   (rx_data[0]),
    .rx_data1   (rx_data[1]),
    .rx_data2   (rx_data[2]),
    .rx_data3   (rx_data[3]),
    .rx_frame0  (rx_frame[0]),
    .rx_frame1  (rx_frame[1]),
    .rx_frame2  (rx_frame[2]),
    .rx_frame3  (rx_frame[3]),
    .cmd_data   (cmd_data),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .rec_data   (),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .smp_data   (),
    .smp_trig   (smp_trig),
    .trig_out   (trig_out),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // CONTROL OUTPUTS
  wire [3:0] cfg_rvalid = {dut.u_lane3.cfg_rvalid, dut.u_lane2.cfg_rvalid,
                           dut.u_lane1.cfg_rvalid, dut.u_lane0.cfg_rvalid};
  wire [3:0] sample_valid = {dut.u_lane3.sample_valid, dut.u_lane2.sample_valid,
                             dut.u_lane1.sample_valid, dut.u_lane0.sample_valid};
  wire [11:0] controls = {sample_valid, cfg_rvalid, trig_out, smp_trig, rec_valid, cmd_ready};
  string names [12] = '{"cmd_ready", "rec_valid", "smp_trig", "trig_out",
                        "u_lane0.cfg_rvalid", "u_lane1.cfg_rvalid", "u_lane2.cfg_rvalid", "u_lane3.cfg_rvalid",
                        "u_lane0.sample_valid", "u_lane1.sample_valid", "u_lane2.sample_valid",
                        "u_lane3.sample_valid"};

  // RESET AND RUN
  // Every reset is held for RESET_CYCLES of its clock and released together.
  // The outputs are read in the middle of each core cycle from the
  // specification's minimum reset length on.
  int samples = 0;
  int unknown [12];

  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        rx_rst_n = '1;
      end
      if (cycle < MINIMUM) begin
        continue;
      end
      samples++;
      for (int i = 0; i < 12; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) begin
            $display("%s is %b in cycle %0d (reset released in cycle %0d)", names[i], controls[i],
                     cycle, RESET_CYCLES);
          end
          unknown[i]++;
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int i = 0; i < 12; i++) begin
        if (unknown[i] != 0) begin
          failed++;
          $display("%-22s unknown in %0d of %0d cycles", names[i], unknown[i], samples);
        end
      end
      if (failed != 0) begin
        $error("X CHECK FAIL: %0d of 12 control outputs unknown after reset", failed);
      end else begin
        $display("X CHECK PASS: 12 control outputs known in all %0d cycles from cycle %0d of reset on",
                 samples, MINIMUM);
      end
    end
    $finish;
  end

endmodule
