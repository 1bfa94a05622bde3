source constraints/clocks.sdc
source constraints/memories.sdc

# BOUNDARY
# No driving cell on the clock ports. The timing model would fold that cell
# into every arc, and the chip's own tree drives the block's clock pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Functional mode: scan enable held low, so every mux passes functional data.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/links.sdc
source constraints/tsb_core_ports.sdc
source constraints/tsb_scan.sdc
