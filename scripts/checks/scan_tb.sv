`timescale 1ps/1ps
module scan_tb;

  `include "chains.svh"

  localparam int PERIOD = 10000;   // shift at 100 MHz
  localparam int PATTERN = 64;

  // CLOCKS AND DESIGN
  // Every clock shifts in phase, as a tester would drive them.
  logic clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  tsb dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .rx_clk0    (clock),
    .rx_clk1    (clock),
    .rx_clk2    (clock),
    .rx_clk3    (clock),
    .rx_rst_n0  (1'b1),
    .rx_rst_n1  (1'b1),
    .rx_rst_n2  (1'b1),
    .rx_rst_n3  (1'b1),
    .rx_data0   (24'd0),
    .rx_data1   (24'd0),
    .rx_data2   (24'd0),
    .rx_data3   (24'd0),
    .rx_frame0  (1'b0),
    .rx_frame1  (1'b0),
    .rx_frame2  (1'b0),
    .rx_frame3  (1'b0),
    .cmd_data   (32'd0),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .rec_data   (),
    .rec_valid  (),
    .rec_ready  (1'b1),
    .smp_data   (),
    .smp_trig   (),
    .trig_out   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tsb_lane dut (
    .rx_clk       (clock),
    .rx_rst_n     (1'b1),
    .rx_data      (24'd0),
    .rx_frame     (1'b0),
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_rdata    (),
    .cfg_rvalid   (),
    .sample_data  (),
    .sample_level (),
    .sample_valid (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // PATTERN
  // Bit k of a chain is applied after the launching edge of cycle k and
  // must come out, inverted where the chain inverts, after rising edge
  // k + CYCLES. The flops start unknown, so only that window is read.
  logic pattern [CHAINS][PATTERN];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < PATTERN; k++) begin
        pattern[c][k] = $urandom_range(1, 0);
      end
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    initial begin
      for (int k = 0; k < PATTERN; k++) begin
        #(k * PERIOD + (FALLING_LAUNCH[c] ? 3 * PERIOD / 4 : PERIOD / 4) - $time);
        scan_in[c] = pattern[c][k];
      end
    end

    initial begin
      for (int k = 0; k < PATTERN; k++) begin
        #((k + CYCLES[c]) * PERIOD + PERIOD / 8 - $time);
        checked[c]++;
        if (scan_out[c] !== (pattern[c][k] ^ (INVERT[c] != 0))) begin
          if (errors[c] == 0) begin
            $display("chain %0d: bit %0d read %b after %0d cycles, expected %b", c, k, scan_out[c],
                     k + CYCLES[c], pattern[c][k] ^ (INVERT[c] != 0));
          end
          errors[c]++;
        end
      end
    end
  end

  // VERDICT
  initial begin
    int failed;
    #((LONGEST + PATTERN + 1) * PERIOD);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d cycles, %0d of %0d bits right%s", c, CYCLES[c], checked[c] - errors[c],
               checked[c], INVERT[c] ? ", inverted" : "");
      if (errors[c] != 0 || checked[c] != PATTERN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
