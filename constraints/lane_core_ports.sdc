# LANE BUDGETS
# The lane keeps a fixed share of each path across its boundary, the same at
# both grades, and the top takes the rest of the cycle. Every lane port has its
# register at the pin. The delays count from the mean core_clk arrival, and are
# the period less the 25 ps of uncertainty less the lane's share.
set outside [at_mean_arrival core_clk]
set bus_share 200
set sample_share 150
source constraints/lane_credit.sdc

# CONFIGURATION BUS AND CORE RESET
set inputs [get_ports {core_rst_n cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {$period - 25 - $bus_share}] $inputs
set_input_delay {*}$outside -min $hold_credit $inputs

# READ DATA
set outputs [get_ports {cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -max [expr {$period - 25 - $bus_share}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# SAMPLES
# The reorder's paths from these ports are the top's tightest across the
# boundary, so the lane keeps the least here.
set outputs [get_ports {sample_data[*] sample_level[*] sample_valid}]
set_output_delay {*}$outside -max [expr {$period - 25 - $sample_share}] $outputs
set_output_delay {*}$outside -min 0 $outputs
