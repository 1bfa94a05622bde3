source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder
set failed 0
set slvt_limit 28.0

# The die holds the top's own cells and four lanes.
set levels {tsb_lane 4 tsb 1}
set die {lvt 0 rvt 0 slvt 0}
puts [format "%-9s %8s %8s %8s %8s %11s %10s" level LVT RVT SLVT "SLVT %" "cells um2" utilization]
foreach {level copies} $levels {
  set row [lindex [read_table $folder/$level.tsv] 0]
  dict with row {
    set total [expr {$lvt + $rvt + $slvt}]
    if {$total == 0 || $core_area <= 0} {
      error "$level: no cells or no core area"
    }
    set share [expr {100.0 * $slvt / $total}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "%-9s %8d %8d %8d %8.1f %11.0f %9.1f%%  %s" $level $lvt $rvt $slvt $share \
      [expr {$cell_area + $macro_area}] $utilization [verdict [expr {$share <= $slvt_limit}]]]
    if {$share > $slvt_limit} {
      set failed 1
    }
    foreach key {lvt rvt slvt} {
      dict incr die $key [expr {$copies * [set $key]}]
    }
  }
}
dict with die {
  set share [expr {100.0 * $slvt / ($lvt + $rvt + $slvt)}]
  puts [format "%-9s %8d %8d %8d %8.1f %11s %10s  %s" die $lvt $rvt $slvt $share "" "" \
    [verdict [expr {$share <= $slvt_limit}]]]
  if {$share > $slvt_limit} {
    set failed 1
  }
}

puts ""
puts "Cells exclude fill, decap and tap cells. Utilization is the level's own cells,"
puts "taps and SRAMs over its core, with the lanes left out at the top."

# CELLS BY CLASS
# Each class's count and the share of each flavour in it, printed and kept
# as a table for the plan.
set labels {
  flops       "flops and latches"
  clock_gates "clock gates"
  clock_tree  "clock tree buffers and inverters"
  hold        "hold buffers"
  logic       "other logic"
}
set table {}
lappend table ".. list-table::" "   :header-rows: 1" "" \
  "   * - Level" "     - Class" "     - Cells" "     - LVT" "     - RVT" "     - SLVT"
puts ""
puts [format "%-9s %-33s %6s %14s %14s %14s" level class cells LVT RVT SLVT]
foreach {level copies} $levels {
  set rows [read_table $folder/${level}_classes.tsv]
  if {[llength $rows] != [dict size $labels]} {
    error "$level: [llength $rows] classes in $folder/${level}_classes.tsv"
  }
  foreach row $rows {
    dict with row {
      set cells [expr {$lvt + $rvt + $slvt}]
      set shares {}
      foreach count [list $lvt $rvt $slvt] {
        lappend shares [expr {$cells ? [format "%d (%.1f%%)" $count [expr {100.0 * $count / $cells}]] : "0"}]
      }
      puts [format "%-9s %-33s %6d %14s %14s %14s" $level [dict get $labels $class] $cells {*}$shares]
      lappend table "   * - $level" "     - [dict get $labels $class]" "     - $cells"
      foreach share $shares {
        lappend table "     - $share"
      }
    }
  }
}
set handle [open $folder/table.rst w]
puts $handle [join $table \n]
close $handle
puts ""
puts "VT AND UTILIZATION [expr {$failed ? "FAIL" : "PASS"}] (SLVT at most [format %.0f $slvt_limit] % of cells)"
exit $failed
