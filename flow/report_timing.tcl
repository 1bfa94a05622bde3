# ONE CORNER
# Each corner is timed in a session of its own, with its own libraries and
# parasitics, as sign-off does.
foreach lib $env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $env(TIMING_DB)

# Behind the tree the wires come first, since the port budgets count from
# the mean clock arrival that they give.
if {[info exists env(TIMING_SPEF)] && $env(TIMING_SPEF) ne ""} {
  read_spef $env(TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $env(TIMING_SDC)
  source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set corner [expr {[info exists env(TIMING_CORNER)] ? $env(TIMING_CORNER) : "slow"}]

puts "corner $corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts ""

# WORST PATHS
# One line a path: slack, logic depth (the cells between start and end
# points), start, end and the module of the path.
proc path_lines {delay} {
  puts [format "%8s %5s  %-46s %-46s %s" slack depth start end module]
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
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
}
puts "setup"
path_lines max
puts "hold"
path_lines min

# CLOCK ARRIVAL
source [file join [file dirname [info script]] clock_arrival.tcl]
set groups [expr {[info exists env(TIMING_GROUPS)] ? $env(TIMING_GROUPS) : {}}]
set block [expr {[info exists env(TIMING_BLOCK)] ? $env(TIMING_BLOCK) : ""}]
set block_lib [expr {[info exists env(TIMING_BLOCK_LIB)] ? $env(TIMING_BLOCK_LIB) : ""}]
report_clock_arrival $groups $block $block_lib

# GROUP SLACK
# The worst setup and hold slack into the data pins of each named group.
foreach {label pattern} $groups {
  set pins [get_pins -quiet $pattern/D]
  set line [format "%-10s %6d data pins" $label [llength $pins]]
  foreach delay {max min} side {setup hold} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    append line [format "  %s %7.1f" $side [get_property [lindex $paths 0] slack]]
  }
  puts $line
}
puts ""
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}
