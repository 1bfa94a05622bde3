set period 10000
source constraints/clocks.sdc
source constraints/clock_slew.sdc

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan shift: the enable is held high so every chain is one shift register.
set_case_analysis 1 [get_ports scan_en]
# Both resets stay inactive while shifting, so no register is cleared mid-chain.
set_case_analysis 1 [get_ports {rx_rst_n core_rst_n}]

source /opt/signoff/sdc.tcl

# PORTS
set outside [at_mean_arrival rx_clk]
set inputs [get_ports {rx_data[*] rx_frame rx_rst_n}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set outputs [get_ports {sample_data[*] sample_level[*] sample_valid cfg_rdata[*] cfg_rvalid}]
source constraints/lane_credit.sdc
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min $hold_credit $inputs
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

source constraints/lane_scan.sdc
source constraints/crossings.sdc
