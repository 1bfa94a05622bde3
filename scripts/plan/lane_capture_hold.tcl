# DESIGN
foreach lib $env(LANE_LIBS) {
  read_liberty $lib
}
read_verilog $env(LANE_NETLIST)
link_design tsb_lane
read_spef $env(LANE_SPEF)
set ::clock_tree_built 1
foreach sdc $env(LANE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# CAPTURE D PINS
set pins [get_pins -quiet {u_capture.*/D}]
if {[llength $pins] != 50} {
  error "[llength $pins] capture D pins found, not 50"
}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] != 50} {
    error "[llength $paths] capture D pins timed for $check, not 50"
  }
  set path [lindex $paths 0]
  puts [format "lane capture: %-5s %-3s %-5s worst %8.2f ps at %s from %s" $env(LANE_MODE) $env(LANE_CORNER) $check \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
