# LANE BUDGETS
# A path across the lane boundary has 888.9 - 25 (uncertainty) - 100 (skew) =
# 763.9 ps from edge to edge at derated delays, which is the 661 ps of logic and
# wire times 1.05 plus 70 ps of clock-to-Q and setup. Every lane port has its
# register at the pin, so the lane keeps 150 ps and the top gets the other 614 ps
# for its wires and the reorder, command and reset logic. The delays count from
# the mean core_clk arrival, and a port register may sit up to 44 ps from it.
#
#   output  clock-to-Q 50 + port buffer and wire 30 + register late 44 = 124 ps
#   input   port buffer and wire 40 + setup 30 + register early 44 = 114 ps
#   delay   888.9 - 25 - 150 = 713.9 ps, taken as 714 ps on inputs and outputs
#
# The minimum delays are 0, so a lane port register meets hold against a
# register at the mean arrival on the other side of the boundary.
set outside [at_mean_arrival core_clk]

# CONFIGURATION BUS AND CORE RESET
set inputs [get_ports {core_rst_n cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 714 $inputs
set_input_delay {*}$outside -min 0 $inputs

# SAMPLES AND READ DATA
set outputs [get_ports {sample_data[*] sample_level[*] sample_valid cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -max 714 $outputs
set_output_delay {*}$outside -min 0 $outputs
