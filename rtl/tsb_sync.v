// Two-flop synchronizer for one bit.
module tsb_sync (
  input  clk,
  input  d,
  output q
);

  reg meta;
  reg stable;

  always @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
