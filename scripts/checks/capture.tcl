source [file join [file dirname [info script]] tables.tcl]
lassign $argv checks_dir table_file
set corners [lrange $argv 2 end]

# The grade's -max and -min hold the 25 ps target already, so a slack of 0
# there is 25 ps at the +/-70 ps window.
set target 25.0
set folded 25
set balance_limit 20.0
set balance_grade 1250
set balance_corner SS
set handle [open $env(CHECK_GRADE_SDC)]
set grade [read $handle]
close $handle
if {![regexp -line {^set period ([0-9.]+)} $grade -> period] ||
    ![regexp -line {^set capture_max ([0-9.]+)} $grade -> capture_max] ||
    ![regexp -line {^set capture_min ([0-9.]+)} $grade -> capture_min]} {
  error "$env(CHECK_GRADE_SDC) gives no period or capture delays"
}
set grade_name $env(CHECK_GRADE)
set grade_title "[string index $grade_name 0],[string range $grade_name 1 end] MHz"

# CASES
set case_titles {
  signed_off    "signed-off"
  no_clock_cell "no clock cell"
  no_line_cell  "no line cell"
}
set cases [expr {[info exists env(CHECK_CAPTURE_CASES)] ? $env(CHECK_CAPTURE_CASES) : [dict keys $case_titles]}]
foreach case $cases {
  if {![dict exists $case_titles $case]} {
    error "unknown capture case $case"
  }
}

proc case_file {case corner} {
  if {$case eq "signed_off"} {
    return $::checks_dir/flat/func_$corner/capture.tsv
  }
  return $::checks_dir/drive/${case}_$corner/capture.tsv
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

# ROWS
# captures: case -> corner -> lane -> rows, each row
# {index line edge flop early late setup hold data_early data_late}
set captures {}
foreach case $cases {
  foreach corner $corners {
    set lanes {}
    foreach row [read_table [case_file $case $corner]] {
      dict with row {
        foreach value [list $setup $hold $early $late $data_early $data_late] {
          if {![string is double -strict $value]} {
            error "$case at $corner: $flop is not timed from $port"
          }
        }
        lassign [line_order $port] index line
        dict lappend lanes $lane [list $index $line $edge $flop $early $late \
          [expr {$setup + $folded}] [expr {$hold + $folded}] $data_early $data_late]
      }
    }
    if {[dict size $lanes] != 4} {
      error "$case at $corner: capture flops of [dict size $lanes] lanes found, not 4"
    }
    dict for {lane rows} $lanes {
      if {[llength $rows] != 50} {
        error "$case at $corner: $lane has [llength $rows] capture flops, not 50"
      }
      dict set captures $case $corner $lane [lsort -integer -index 0 [lsort -decreasing -index 2 $rows]]
    }
  }
}
set order [lsort [dict keys [dict get $captures [lindex $cases 0] [lindex $corners 0]]]]

proc short {lane flop} {
  string range $flop [string length $lane/] end
}

proc worst_of {rows column} {
  set worst [lindex [lsort -real -index $column $rows] 0]
  list [lindex $worst $column] [lindex $worst 3]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  expr {$total / [llength $values]}
}

# DRIVING CELLS
# Each extra case must move the arrivals that its ports feed: the late clock
# arrival at every capture flop without the clock cell, the early data
# arrival at every capture flop without the line cells.
set shifts {}
if {"signed_off" in $cases} {
  foreach case $cases {
    if {$case eq "signed_off"} {
      continue
    }
    foreach corner $corners {
      foreach lane $order {
        set clock_drops {}
        set data_drops {}
        foreach row [dict get $captures $case $corner $lane] {
          set flop [lindex $row 3]
          set base [lsearch -exact -inline -index 3 [dict get $captures signed_off $corner $lane] $flop]
          if {$base eq ""} {
            error "$case at $corner: $flop has no signed-off row"
          }
          lappend clock_drops [expr {[lindex $base 5] - [lindex $row 5]}]
          lappend data_drops [expr {[lindex $base 8] - [lindex $row 8]}]
        }
        dict set shifts $case $corner $lane [list [mean $clock_drops] [mean $data_drops]]
        set moved [expr {$case eq "no_clock_cell" ? $clock_drops : $data_drops}]
        set least [tcl::mathfunc::min {*}$moved]
        if {$least < 1.0} {
          error "$case at $corner: an arrival at a $lane capture flop moved by only\
            [format %.1f $least] ps, so the driving cell was not removed"
        }
      }
    }
  }
}

# BOUNDS
set reasons {}
set summary {}
foreach case $cases {
  foreach corner $corners {
    foreach lane $order {
      set rows [dict get $captures $case $corner $lane]
      lassign [worst_of $rows 6] setup setup_flop
      lassign [worst_of $rows 7] hold hold_flop
      set balance [expr {abs($setup - $hold)}]
      dict set summary $case $corner $lane [list $setup $setup_flop $hold $hold_flop $balance]
      set where "$lane, [dict get $case_titles $case] at $corner"
      foreach {check slack flop} [list setup $setup $setup_flop hold $hold $hold_flop] {
        if {$slack < $target} {
          lappend reasons [format "%s: %s window slack %.1f ps at %s is under %.0f ps" \
            $where $check $slack [short $lane $flop] $target]
        }
      }
      if {$case eq "signed_off" && $corner eq $balance_corner && $grade_name eq $balance_grade &&
          $balance > $balance_limit} {
        lappend reasons [format "%s: worst setup %.1f ps and worst hold %.1f ps are %.1f ps apart, more than %.0f ps" \
          $where $setup $hold $balance $balance_limit]
      }
    }
  }
}

# TABLE
proc rule {widths} {
  join [lmap width $widths { string repeat = $width }] "  "
}

proc heading {handle title mark} {
  puts $handle ""
  puts $handle $title
  puts $handle [string repeat $mark [string length $title]]
  puts $handle ""
}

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
puts $handle ""
puts $handle "The constraints drive every input, the rx_clk ports included, with"
puts $handle "BUFx4_ASAP7_75t_L. The capture is also timed without that cell on the rx_clk"
puts $handle "ports (no clock cell, the worst case for setup) and without it on the data"
puts $handle "and frame lines (no line cell, the worst case for hold). The 25 ps floor"
puts $handle "holds in all three cases. At 1,250 MHz and SS each lane's worst setup and"
puts $handle "worst hold window slack must also lie within [format %.0f $balance_limit] ps of each other."
if {[info exists env(CHECK_SOURCE)]} {
  puts $handle ""
  puts $handle "Timed on $env(CHECK_SOURCE), with their parasitics."
}

set widths {12 5 28 23 10 10}
if {"signed_off" in $cases} {
  foreach lane $order {
    foreach corner $corners {
      heading $handle "$lane at $corner" -
      puts $handle [rule $widths]
      puts $handle [string trimright [format "%-12s  %-5s  %-28s  %-23s  %-10s  %-10s" Line Edge \
        "Capture flop" "Clock early / late (ps)" "Setup (ps)" "Hold (ps)"]]
      puts $handle [rule $widths]
      foreach row [dict get $captures signed_off $corner $lane] {
        lassign $row index line edge flop early late setup hold
        puts $handle [format "%-12s  %-5s  %-28s  %10.1f / %-10.1f  %10.1f  %10.1f" \
          $line $edge [short $lane $flop] $early $late $setup $hold]
      }
      puts $handle [rule $widths]
    }
  }
}

set widths {8 6 13 28 12 28 12}
heading $handle "Worst window slack of each case" -
puts $handle "The balance is the difference of a lane's worst setup and worst hold window"
puts $handle "slack."
foreach case $cases {
  heading $handle "[string totitle [dict get $case_titles $case] 0 0] case" ~
  puts $handle [rule $widths]
  puts $handle [string trimright [format "%-8s  %-6s  %-13s  %-28s  %-12s  %-28s  %-12s" Lane Corner \
    "Setup (ps)" "Setup flop" "Hold (ps)" "Hold flop" "Balance (ps)"]]
  puts $handle [rule $widths]
  foreach corner $corners {
    foreach lane $order {
      lassign [dict get $summary $case $corner $lane] setup setup_flop hold hold_flop balance
      puts $handle [format "%-8s  %-6s  %13.1f  %-28s  %12.1f  %-28s  %12.1f" $lane $corner \
        $setup [short $lane $setup_flop] $hold [short $lane $hold_flop] $balance]
    }
  }
  puts $handle [rule $widths]
}

if {[dict size $shifts]} {
  set widths {14 8 6 22 22}
  heading $handle "Arrival shifts without the driving cells" -
  puts $handle "The change of the mean late clock arrival and of the mean early data"
  puts $handle "arrival at a lane's 50 capture flops from the signed-off case."
  puts $handle ""
  puts $handle [rule $widths]
  puts $handle [string trimright [format "%-14s  %-8s  %-6s  %-22s  %-22s" Case Lane Corner \
    "Clock change (ps)" "Data change (ps)"]]
  puts $handle [rule $widths]
  dict for {case by_corner} $shifts {
    dict for {corner by_lane} $by_corner {
      dict for {lane pair} $by_lane {
        lassign $pair clock data
        puts $handle [format "%-14s  %-8s  %-6s  %22.1f  %22.1f" [dict get $case_titles $case] $lane $corner \
          [expr {0.0 - $clock}] [expr {0.0 - $data}]]
      }
    }
  }
  puts $handle [rule $widths]
}
close $handle

# REPORT
puts "Capture window slack at $grade_title (SDC slack + $folded ps), floor [format %.0f $target] ps;\
  balance within [format %.0f $balance_limit] ps in the signed-off case at $balance_corner at $balance_grade MHz"
foreach case $cases {
  foreach corner $corners {
    puts ""
    puts "$grade_title, [dict get $case_titles $case], $corner"
    puts [format "  %-8s %7s  %-28s %7s  %-28s %8s" lane setup "" hold "" balance]
    foreach lane $order {
      lassign [dict get $summary $case $corner $lane] setup setup_flop hold hold_flop balance
      set line [format "  %-8s %7.1f  %-28s %7.1f  %-28s %8.1f" $lane $setup [short $lane $setup_flop] \
        $hold [short $lane $hold_flop] $balance]
      if {[dict exists $shifts $case $corner $lane]} {
        lassign [dict get $shifts $case $corner $lane] clock data
        append line [format "   clock %+5.1f  data %+5.1f" [expr {0.0 - $clock}] [expr {0.0 - $data}]]
      }
      puts $line
    }
  }
}
puts ""
puts "Table written to $table_file"
puts ""
foreach reason $reasons {
  puts $reason
}
if {[llength $reasons]} {
  puts ""
}
puts "CAPTURE [expr {[llength $reasons] ? "FAIL" : "PASS"}]"
exit [expr {[llength $reasons] > 0}]
