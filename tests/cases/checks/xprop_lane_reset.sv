// The core reset never reaches lane 2, so its registers keep their unknown
// start and its control outputs stay unknown after reset.
module xprop_fault;
  initial force xprop_tb.dut.u_lane2.core_rst_n = 1'b1;
endmodule
