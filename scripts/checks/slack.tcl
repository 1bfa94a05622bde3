source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder
set sessions [lrange $argv 1 end]
set failed 0

# Hold at FF keeps a margin over the sign-off's bar of 0.
set hold_goal [expr {[info exists env(FLAT_HOLD_GOAL)] ? $env(FLAT_HOLD_GOAL) : 5.0}]

puts [format "%-6s %-6s %-6s %9s %10s %8s" mode corner check wns tns failing]
foreach session $sessions {
  lassign [split $session _] mode corner
  set missing [read_table $folder/$session/unannotated.tsv]
  if {[llength $missing]} {
    puts "$mode $corner: [llength $missing] drivers with loads have no parasitics, first [dict get [lindex $missing 0] driver]"
    set failed 1
  }
  set rows [read_table $folder/$session/slack.tsv]
  if {[llength $rows] != 2} {
    error "$session: slack table is incomplete"
  }
  foreach row $rows {
    dict with row {
      if {$wns eq ""} {
        error "$session: no $check slack"
      }
      puts [format "%-6s %-6s %-6s %9.2f %10.2f %8d" $mode $corner $check $wns $tns $failing]
      if {$wns < 0} {
        set failed 1
      }
      if {$check eq "hold" && $corner eq "FF" && $wns < $hold_goal} {
        puts "$mode $corner: hold $wns ps is under the goal of $hold_goal ps"
        set failed 1
      }
    }
  }
}

puts ""
puts "Worst path of each check"
foreach session $sessions {
  set shown {}
  foreach row [read_table $folder/$session/worst.tsv] {
    dict with row {
      if {$check in $shown} {
        continue
      }
      lappend shown $check
      puts [format "  %-9s %-5s %8.2f  %s to %s" $session $check $slack $start $end]
    }
  }
}

puts ""
puts "FLAT TIMING [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
