// A chain cut open inside every lane: one flop's scan input held low, as an
// open or a stitch to the wrong net would leave it.
module scan_cut;
  bind tsb_lane scan_cut_lane u_cut ();
endmodule

module scan_cut_lane;
  initial force \u_compare.sample_data[19]$_DFF_P_ .SI = 1'b0;
endmodule
