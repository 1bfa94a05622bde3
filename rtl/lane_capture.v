// DDR capture of the link's data and frame lines.
module lane_capture (
    input             rx_clk,
    input      [23:0] rx_data,
    input             rx_frame,
    output reg [24:0] rise,     // even UI, frame line at bit 24
    output reg [24:0] fall      // odd UI, frame line at bit 24
);

    // even UI
    always @(posedge rx_clk) begin
        rise <= {rx_frame, rx_data};
    end

    // odd UI
    // The elastic buffer takes these at the next rising edge, which makes the
    // path from here a half-cycle path.
    always @(negedge rx_clk) begin
        fall <= {rx_frame, rx_data};
    end

endmodule
