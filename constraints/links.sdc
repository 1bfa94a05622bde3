# ADC LINKS
# Each link is center-aligned DDR with a 444.4 ps UI, timed at the pins in the
# opposite-edge form on both edges. Data is valid from 152.2 ps before to
# 152.2 ps after each rx_clk edge, and the 25 ps capture margin is folded in:
# 444.4 - 152.2 + 25 = 317.2, taken as 318 ps, and 152.2 - 25 = 127.2, taken
# as 127 ps.
foreach clock [get_clocks rx_clk*] {
    set link [string range [get_name $clock] 6 end]
    set lines [get_ports [list rx_data$link* rx_frame$link]]
    set_input_delay -clock $clock -max 318 $lines
    set_input_delay -clock $clock -min 127 $lines
    set_input_delay -clock $clock -clock_fall -max 318 -add_delay $lines
    set_input_delay -clock $clock -clock_fall -min 127 -add_delay $lines

    # rx_rst_n is asynchronous and meets a two-flop synchronizer in the lane. Its
    # input delay only makes it a start point, and the bound keeps its wire short.
    set reset [get_ports rx_rst_n$link]
    set_input_delay -clock $clock 0 $reset
    set_max_delay 400 -ignore_clock_latency -from $reset
    # Asynchronous input, so there is no launching edge to hold against.
    set_false_path -hold -from $reset
}
