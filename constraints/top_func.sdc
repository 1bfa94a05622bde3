source constraints/clocks.sdc
source constraints/clock_slew.sdc
source constraints/memories.sdc

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Functional mode: scan enable held low, so every mux passes functional data.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/links.sdc
source constraints/tsb_core_ports.sdc
source constraints/tsb_scan.sdc
