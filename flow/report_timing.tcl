# SLOW CORNER
foreach lib $env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $env(TIMING_DB)
read_sdc $env(TIMING_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
puts ""

# WORST PATHS
# One line a path: slack, logic depth (the cells between start and end
# points), start, end and the module of the path.
puts [format "%8s %5s  %-46s %-46s %s" slack depth start end module]
set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 4] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set ends {}
  foreach pin [list $start $end] {
    if {![get_property $pin is_port]} {
      lappend ends [get_name [get_cells -of_objects $pin]]
    }
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_name [get_cells -of_objects $pin]]
    if {$cell ni $cells && $cell ni $ends} {
      lappend cells $cell
    }
  }
  set owner [expr {[llength $ends] ? [lindex $ends end] : [get_full_name $end]}]
  set module [lindex [split $owner .] 0]
  puts [format "%8.1f %5d  %-46s %-46s %s" [get_property $path slack] [llength $cells] \
    [get_full_name $start] [get_full_name $end] $module]
}
puts ""
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
