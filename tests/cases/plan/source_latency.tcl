set_clock_latency -source 10 [get_clocks rx_clk0]
