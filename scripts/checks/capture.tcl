source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder table_file
set corners [lrange $argv 2 end]
set failed 0

# The grade's -max and -min hold the 25 ps target already, so a slack of 0
# there is 25 ps at the +/-70 ps window.
set target 25.0
set folded 25
set handle [open $env(CHECK_GRADE_SDC)]
set grade [read $handle]
close $handle
if {![regexp -line {^set period ([0-9.]+)} $grade -> period] ||
    ![regexp -line {^set capture_max ([0-9.]+)} $grade -> capture_max] ||
    ![regexp -line {^set capture_min ([0-9.]+)} $grade -> capture_min]} {
  error "$env(CHECK_GRADE_SDC) gives no period or capture delays"
}

proc line_order {port} {
  if {[regexp {^rx_data[0-9]+\[([0-9]+)\]$} $port -> bit]} {
    return [list $bit rx_data\[$bit\]]
  }
  if {[regexp {^rx_frame[0-9]+$} $port]} {
    return [list 24 rx_frame]
  }
  error "$port is no link line"
}

set lanes {}
set worst {}
foreach corner $corners {
  foreach row [read_table $folder/func_$corner/capture.tsv] {
    dict with row {
      if {$setup eq "" || $hold eq ""} {
        error "$corner: $flop is not timed from $port"
      }
      lassign [line_order $port] index line
      dict lappend lanes $lane [list $corner $index $line $edge $flop $early $late \
        [expr {$setup + $folded}] [expr {$hold + $folded}]]
    }
  }
}
if {[dict size $lanes] != 4} {
  error "capture flops of [dict size $lanes] lanes found, not 4"
}

# TABLE
set handle [open $table_file w]
puts $handle "Capture table"
puts $handle "============="
puts $handle ""
puts $handle "Each data and frame line of a link is captured by one rising-edge and one"
puts $handle "falling-edge flop of its lane. The slacks are those of flat timing of the"
puts $handle "routed hierarchy against the +/-70 ps window at the pins:"
puts $handle ""
puts $handle "    window slack = SDC slack + $folded ps"
puts $handle ""
puts $handle "because the SDC's input delays at the $period ps period (-max $capture_max ps,"
puts $handle "-min $capture_min ps) hold the 25 ps"
puts $handle "target already. The 25 ps setup and 8 ps hold uncertainty come on top, since"
puts $handle "the SDC slack carries them. Every window slack must be at least 25 ps. The"
puts $handle "clock arrival is the latency of the capturing edge at the flop, early and"
puts $handle "late with the 5% OCV derates."
if {[info exists env(CHECK_SOURCE)]} {
  puts $handle ""
  puts $handle "Timed on $env(CHECK_SOURCE), with their parasitics."
}

set order [lsort [dict keys $lanes]]
foreach lane $order {
  foreach corner $corners {
    set rows [lsearch -all -inline -index 0 [dict get $lanes $lane] $corner]
    set rows [lsort -integer -index 1 [lsort -decreasing -index 3 $rows]]
    if {[llength $rows] != 50} {
      error "$lane at $corner has [llength $rows] capture flops, not 50"
    }
    set title "$lane at $corner"
    puts $handle ""
    puts $handle $title
    puts $handle [string repeat - [string length $title]]
    puts $handle ""
    set rule "============  =====  ============================  =======================  ==========  =========="
    puts $handle $rule
    puts $handle [string trimright [format "%-12s  %-5s  %-28s  %-23s  %-10s  %-10s" Line Edge \
      "Capture flop" "Clock early / late (ps)" "Setup (ps)" "Hold (ps)"]]
    puts $handle $rule
    foreach row $rows {
      lassign $row corner index line edge flop early late setup hold
      set short [string range $flop [string length $lane/] end]
      puts $handle [format "%-12s  %-5s  %-28s  %10.1f / %-10.1f  %10.1f  %10.1f" \
        $line $edge $short $early $late $setup $hold]
      foreach {check slack} [list setup $setup hold $hold] {
        if {$slack < $target} {
          set failed 1
          puts "$lane $corner $line $edge: $check slack [format %.1f $slack] ps at the window, target 25 ps"
        }
        set key $corner/$check
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $flop]
        }
      }
    }
    puts $handle $rule
  }
}
close $handle

puts "Capture slack against the +/-70 ps window (SDC slack + 25 ps), target 25 ps"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack flop
  puts [format "  %-9s worst %6.1f ps  %s  %s" $key $slack $flop [verdict [expr {$slack >= $target}]]]
}
puts "Table written to $table_file"
puts ""
puts "CAPTURE [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
