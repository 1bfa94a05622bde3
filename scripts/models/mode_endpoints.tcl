foreach lib $env(ENDPOINT_LIBS) {
  read_liberty $lib
}
read_liberty $env(ENDPOINT_LANE_VIEW)
read_db $env(ENDPOINT_DB)
read_spef $env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]

# ARCS OF THE LANE
# Arcs that a condition on scan_en switches off in this mode.
with_output_to_variable disabled {report_disabled_edges}
set count 0
foreach line [split $disabled \n] {
  if {[string match u_lane* $line] && [string first "when:" $line] >= 0} {
    incr count
  }
}
puts "CONDITION_DISABLED $count"

# ENDPOINTS
# Worst slack of every endpoint, late and early.
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    puts [format "ENDPOINT %s %s %.3f" $side [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
}
