# Every link clock's falling edge comes 300 ps late at its source, so the
# paths from the falling-edge capture flops lose more than their half cycle.
set_clock_latency -source -fall 300 [get_clocks rx_clk*]
