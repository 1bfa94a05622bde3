# DESIGN
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $env(CHECK_LANE_NETLIST)
read_verilog $env(CHECK_TOP_NETLIST)
link_design tsb

set lanes {}
foreach cell [get_cells -filter "ref_name == tsb_lane"] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  error "expected four tsb_lane instances, found [llength $lanes]"
}

read_spef $env(CHECK_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $env(CHECK_LANE_SPEF)
}

# The port budgets count from the mean arrival of the built trees.
set ::clock_tree_built 1
foreach sdc $env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}
