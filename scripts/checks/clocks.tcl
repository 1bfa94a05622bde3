source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder
set corners [lrange $argv 1 end]
set failed 0

# LIMITS
set insertion_limit 595.0
set core_limit 100.0
set lane_limit 40.0
set lane_pin_limit 10.0
set top_margin_limit 25.0
set capture_limit 30.0
set rx_rest_limit 80.0

# Arrivals carry the SDC's derates. A spread is taken over the late
# arrivals and over the early ones, and the wider counts, so the OCV
# difference of a shared branch is not counted as skew.
proc skew {rows} {
  set early {}
  set late {}
  foreach row $rows {
    lappend early [dict get $row early]
    lappend late [dict get $row late]
  }
  expr {max([spread $early], [spread $late])}
}

proc column {rows key} {
  lmap row $rows { dict get $row $key }
}

set figures {}
set notes {}
proc figure {name corner value limit {binding 1}} {
  upvar #0 figures figures failed failed
  dict set figures $name $corner [list $value $binding]
  dict set figures $name limit $limit
  if {$binding && $value > $limit} {
    set failed 1
  }
}

foreach corner $corners {
  set rows [read_table $folder/func_$corner/sinks.tsv]
  set lane_sinks {}
  set lanes {}
  set top {}
  set pins {}
  set rx {}
  foreach row $rows {
    dict with row {
      if {$clock eq "core_clk"} {
        if {$group eq "top"} {
          lappend top $row
        } elseif {[string match */pin $group]} {
          lappend pins $row
        } else {
          lappend lane_sinks $row
          dict lappend lanes $group $row
        }
      } elseif {![string match */pin $group]} {
        dict lappend rx $group $row
      }
    }
  }
  if {[dict size $lanes] != 4 || [llength $top] == 0 || [llength $pins] < 4 || [dict size $rx] != 4} {
    error "func_$corner: the clock sinks of four lanes and the top are not all there"
  }
  set all [concat $lane_sinks $top]

  # CORE CLOCK
  figure "core_clk insertion, latest sink" $corner \
    [tcl::mathfunc::max {*}[column $all late]] $insertion_limit [expr {$corner eq "SS"}]
  figure "core_clk skew, every core sink" $corner [skew $all] $core_limit
  dict for {lane sinks} $lanes {
    figure "core_clk skew inside $lane" $corner [skew $sinks] $lane_limit
  }
  figure "core_clk skew, the four lane clock pins" $corner [skew $pins] $lane_pin_limit

  # The top's sinks may lie up to 25 ps outside the window of all lane
  # sinks, on either side.
  set outside 0.0
  foreach key {early late} {
    set high [tcl::mathfunc::max {*}[column $lane_sinks $key]]
    set low [tcl::mathfunc::min {*}[column $lane_sinks $key]]
    foreach row $top {
      set value [dict get $row $key]
      set beyond [expr {max($value - $high, $low - $value)}]
      if {$beyond > $outside} {
        set outside $beyond
        dict set notes $corner "top sink furthest outside the lanes' window at $corner:\
          [dict get $row pin] ($key [format %.1f $value] ps, lanes [format %.1f $low] to [format %.1f $high] ps)"
      }
    }
  }
  figure "core_clk top sinks outside the lanes' window" $corner $outside $top_margin_limit

  # LINK CLOCKS
  dict for {lane sinks} $rx {
    set capture {}
    set rest {}
    foreach row $sinks {
      if {[string match */u_capture.* [dict get $row pin]]} {
        lappend capture $row
      } else {
        lappend rest $row
      }
    }
    if {[llength $capture] != 50} {
      error "func_$corner: $lane has [llength $capture] capture flops, not 50"
    }
    set clock [dict get [lindex $sinks 0] clock]
    figure "$clock skew, the 50 capture flops of $lane" $corner [skew $capture] $capture_limit
    figure "$clock skew, the other [llength $rest] registers of $lane" $corner [skew $rest] $rx_rest_limit
  }
}

puts "Clock arrivals with the SDC's 5% OCV derates (ps). Insertion is the latest"
puts "late arrival. Each skew is the wider of the spreads of late and of early"
puts "arrivals over its sinks. Lane clock pins are read at the first cells inside"
puts "the lane. A figure marked * is shown only, since insertion is held to its"
puts "limit at SS."
puts ""
puts [format "%-52s %s %7s" figure [join [lmap corner $corners { format "%7s " $corner }]] limit]
dict for {name values} $figures {
  set limit [dict get $values limit]
  set cells {}
  set ok 1
  foreach corner $corners {
    lassign [dict get $values $corner] value binding
    lappend cells [format %7.1f%s $value [expr {$binding ? " " : "*"}]]
    if {$binding && $value > $limit} {
      set ok 0
    }
  }
  puts [format "%-52s %s %7.0f  %s" $name [join $cells] $limit [verdict $ok]]
}

dict for {corner note} $notes {
  puts $note
}

# HALF-CYCLE PATHS
puts ""
puts "Worst slack of the paths from each lane's falling-edge capture flops (ps)"
foreach corner $corners {
  set rows [read_table $folder/func_$corner/half_cycle.tsv]
  if {[llength $rows] != 8} {
    error "$corner: [llength $rows] half-cycle rows, not 8 (setup and hold in four lanes)"
  }
  foreach row $rows {
    dict with row {
      if {$slack eq ""} {
        error "$corner: $lane has no $check slack from its falling-edge capture flops"
      }
      if {$slack < 0} {
        set failed 1
      }
      puts [format "  %-3s %-8s %-6s %8.1f  %s -> %s  %s" $corner $lane $check $slack $start $end \
        [verdict [expr {$slack >= 0}]]]
    }
  }
}

puts ""
puts "CLOCKS [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
