// Core reset synchronizer and registered reset tree.
module tsb_reset (
  input            clk,
  input            core_rst_n,
  output reg       reorder_rst,
  output reg       trigger_rst,
  output reg       interp_rst,
  output reg       timestamp_rst,
  output reg       pretrig_rst,
  output reg       records_rst,
  output reg       command_rst,
  output reg [3:0] lane_rst_n
);

  // The first synchronizer flop is the port register of core_rst_n.
  wire released;

  tsb_sync u_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (released)
  );

  // One flop for each unit and each lane, so that each can be placed beside
  // its loads. All of them leave reset at the same edge.
  always @(posedge clk) begin
    reorder_rst   <= ~released;
    trigger_rst   <= ~released;
    interp_rst    <= ~released;
    timestamp_rst <= ~released;
    pretrig_rst   <= ~released;
    records_rst   <= ~released;
    command_rst   <= ~released;
    lane_rst_n    <= {4{released}};
  end

endmodule
