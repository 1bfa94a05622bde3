# CLOCK DOMAIN CROSSINGS
# rx_clk and core_clk share a frequency at an unknown phase, and meet only in the
# elastic buffer (Gray pointers, reset and status flags, buffer words) and its
# synchronizers. The exceptions name the clocks, so they hold whatever the flow
# renames or swaps.

# Every crossing path is bounded to 400 ps whatever the phase, which holds the
# Gray pointer bits within 400 ps of each other.
set_max_delay 400 -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
# The core side samples at any phase, so a hold check against rx_clk means nothing.
set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]

# Read pointer and ready flag into the link side, bounded the same way.
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# The link side samples at any phase, so a hold check against core_clk means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]
