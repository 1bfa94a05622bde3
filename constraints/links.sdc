# ADC LINKS
# Each link is center-aligned DDR, timed at the pins in the opposite-edge form
# on both edges, with the grade's capture delays.
foreach clock [get_clocks rx_clk*] {
    set link [string range [get_name $clock] 6 end]
    set lines [get_ports [list rx_data$link* rx_frame$link]]
    set_input_delay -clock $clock -max $capture_max $lines
    set_input_delay -clock $clock -min $capture_min $lines
    set_input_delay -clock $clock -clock_fall -max $capture_max -add_delay $lines
    set_input_delay -clock $clock -clock_fall -min $capture_min -add_delay $lines

    # rx_rst_n is asynchronous and meets a two-flop synchronizer in the lane. Its
    # input delay only makes it a start point, and the bound keeps its wire short.
    set reset [get_ports rx_rst_n$link]
    set_input_delay -clock $clock 0 $reset
    set_max_delay 400 -ignore_clock_latency -from $reset
    # Asynchronous input, so there is no launching edge to hold against.
    set_false_path -hold -from $reset
}
