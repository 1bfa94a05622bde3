# FLAT HIERARCHY
# The routed top and the routed lane's netlist, with each lane copy's own
# parasitics, timed as one design at one corner.
foreach lef $env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $env(FLAT_LANE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design -hier tsb
read_spef $env(FLAT_TOP_SPEF)
for {set k 0} {$k < 4} {incr k} {
  read_spef -path u_lane$k $env(FLAT_LANE_SPEF)
}

# The top's constraints, and the lane's crossings, which the top's own
# constraints leave to the lane.
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
read_sdc constraints/crossings.sdc
set_propagated_clock [all_clocks]

puts "corner $env(FLAT_CORNER)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts ""

# CORE SKEW WINDOW
# Every core_clk sink of the die: each lane's registers, the top's own and
# the SRAM clock pins.
source [file join [file dirname [info script]] clock_arrival.tcl]
set groups {}
for {set k 0} {$k < 4} {incr k} {
  lappend groups "u_lane$k" "u_lane$k/*" "u_lane$k capture" "u_lane$k/u_capture.*"
}
report_clock_arrival $groups "" ""

# PATHS ACROSS THE LANE BOUNDARY
foreach delay {max min} {
  report_checks -path_delay $delay -through [get_pins u_lane*/sample_*] -group_path_count 2 -fields {fanout cap slew}
  report_checks -path_delay $delay -through [get_pins u_lane*/cfg_*] -group_path_count 2 -fields {fanout cap slew}
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1
