// Simulation model of the 64 x 64 two-port register file macro.
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // write port, a mask bit of 1 writes that bit
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port. The output keeps its value while ren_in is low. A read of the
  // word that is written at the same edge gives unknown data, because the
  // macro defines no order between its two ports.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
