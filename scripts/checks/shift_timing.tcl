source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder
set corners [lrange $argv 1 end]
set failed 0

# FLOW DATABASE AFTER THE CLOCK TREES
# Every register behind a clock gate must have its clock and a timed setup
# and hold check on its data and scan inputs, with scan_en free, and no
# register may be left without a clock.
puts "Registers behind clock gates in the flow's database after the clock trees,"
puts "flow constraints with scan_en free:"
puts [format "  %-9s %-6s %9s %7s %9s %10s" level corner gated timed untimed unclocked]
foreach level {tsb_lane tsb} {
  foreach corner $corners {
    set rows [read_table $folder/gated/${level}_$corner/gated.tsv]
    set unclocked [read_table $folder/gated/${level}_$corner/unclocked.tsv]
    set timed 0
    set untimed {}
    foreach row $rows {
      dict with row {
        if {$clocks ne "" && $d_setup ne "" && $d_hold ne "" && $si_setup ne "" && $si_hold ne ""} {
          incr timed
        } else {
          lappend untimed $register
        }
      }
    }
    puts [format "  %-9s %-6s %9d %7d %9d %10d" $level $corner [llength $rows] $timed \
      [llength $untimed] [llength $unclocked]]
    foreach register [lrange $untimed 0 4] {
      puts "      untimed: $register"
    }
    foreach row [lrange $unclocked 0 4] {
      puts "      unclocked: [dict get $row pin]"
    }
    if {[llength $untimed] || [llength $unclocked]} {
      set failed 1
    }
  }
}

# SHIFT MODE, FLAT
# Sign-off's shift constraints hold scan_en at 1. Every scan input and scan
# output of the hierarchy must then be timed and met.
puts ""
puts "Shift paths of the flat hierarchy, shift constraints with scan_en held at 1:"
puts [format "  %-6s %8s %8s %10s %10s %9s" corner paths untimed setup hold "gated timed"]
foreach corner $corners {
  set rows [read_table $folder/flat/shift_$corner/shift.tsv]
  set worst_setup 1e9
  set worst_hold 1e9
  set untimed 0
  set gated_count 0
  set gated_timed 0
  foreach row $rows {
    dict with row {
      incr gated_count $gated
      if {$setup eq "" || $hold eq ""} {
        incr untimed
        continue
      }
      incr gated_timed $gated
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  puts [format "  %-6s %8d %8d %10.2f %10.2f %5d of %d" $corner [llength $rows] $untimed \
    $worst_setup $worst_hold $gated_timed $gated_count]
  if {$untimed || $worst_setup < 0 || $worst_hold < 0} {
    set failed 1
  }
  if {$gated_count == 0} {
    puts "  no register behind a clock gate was found in the flat hierarchy"
    set failed 1
  }
}

# LINK CHAIN INPUTS
puts ""
puts "Scan inputs of the lanes' rx_clk chains, flat, shift mode (ps):"
foreach corner $corners {
  set rows [read_table $folder/flat/shift_$corner/link_chains.tsv]
  if {[llength $rows] != 8} {
    error "$corner: [llength $rows] link chain rows, not 8"
  }
  foreach row $rows {
    dict with row {
      if {$slack eq "" || $slack < 0} {
        set failed 1
      }
      puts [format "  %-6s %-12s %-6s %10s  %s  %s" $corner $port $check $slack $end \
        [verdict [expr {$slack ne "" && $slack >= 0}]]]
    }
  }
}

puts ""
puts "SHIFT TIMING [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
