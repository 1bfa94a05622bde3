# ENDPOINTS BY CLASS
# The top with its four lanes, flat, at one corner, and every endpoint whose
# worst path has less than CLASSES_MARGIN of slack, one line each.
foreach lib $env(CLASSES_LIBS) {
  read_liberty $lib
}
read_verilog $env(CLASSES_LANE_NETLIST)
read_verilog $env(CLASSES_TOP_NETLIST)
link_design tsb

read_spef $env(CLASSES_TOP_SPEF)
foreach cell [get_cells -filter "ref_name == tsb_lane"] {
  read_spef -path [get_full_name $cell] $env(CLASSES_LANE_SPEF)
}

set ::clock_tree_built 1
foreach sdc $env(CLASSES_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ENDPOINTS
proc pin_owner {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin]]
  }
  set cell [get_cells -of_objects $pin]
  return [list [get_property $cell ref_name] [get_full_name $cell]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

set out [open $env(CLASSES_OUT) w]
puts $out [join {check slack start_ref start end_ref end start_clock end_clock} \t]
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $env(CLASSES_MARGIN) -sort_by_slack]
  foreach path $paths {
    lassign [pin_owner [get_property $path startpoint]] start_ref start
    lassign [pin_owner [get_property $path endpoint]] end_ref end
    puts $out [join [list $check [format %.1f [get_property $path slack]] $start_ref $start $end_ref $end \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]] \t]
  }
  puts "$check: [llength $paths] endpoints under $env(CLASSES_MARGIN) ps"
}
close $out
report_worst_slack -max
report_worst_slack -min
