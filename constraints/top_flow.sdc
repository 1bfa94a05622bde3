source constraints/clocks.sdc
source constraints/memories.sdc

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/links.sdc
source constraints/tsb_core_ports.sdc
source constraints/tsb_scan.sdc

# SCAN ENABLE
# scan_en is left free here and held only by the sign-off modes. An ICGx1 whose
# test enable is held at 1 passes no edge in the timer, so a held scan_en would
# leave every gated register untimed in shift and its hold unrepaired. It changes
# only between shifts, so its delay of 0 leaves its buffer tree the whole cycle.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
