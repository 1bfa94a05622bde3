set period 10000
source constraints/clocks.sdc
source constraints/memories.sdc

# BOUNDARY
# No driving cell on the clock ports. The timing model would fold that cell
# into every arc, and the chip's own tree drives the block's clock pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Scan shift: the enable is held high so every chain is one shift register.
set_case_analysis 1 [get_ports scan_en]
# All resets stay inactive while shifting, so no register is cleared mid-chain.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n*}]

source /opt/signoff/sdc.tcl

# PORTS
# The link lines keep their capture checks in shift mode. The kit's scan flop
# has a data check without a condition beside those under !SE, and the timer
# keeps that one with scan_en high, so the lane's shift view carries the
# checks as its functional view does. The ADC does not drive the lines during
# test, so they are taken as asynchronous here and only bounded.
set lines [get_ports {rx_data* rx_frame*}]
set_max_delay 2000 -from $lines
# Asynchronous in shift mode, as above, so there is no launching edge to hold against.
set_false_path -hold -from $lines

foreach link {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$link]
    set reset [get_ports rx_rst_n$link]
    set_input_delay {*}$outside -max 2000 $reset
    set_input_delay {*}$outside -min 0 $reset
}

set outside [at_mean_arrival core_clk]
set inputs [get_ports {scan_en core_rst_n cmd_data[*] cmd_valid rec_ready}]
set outputs [get_ports {cmd_ready rec_data[*] rec_valid smp_data[*] smp_trig trig_out}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

source constraints/tsb_scan.sdc
