source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder sdc
set sessions [lrange $argv 2 end]

# The credit as the lane's constraints give it
set handle [open $sdc]
set text [read $handle]
close $handle
if {![regexp -line {^set hold_credit ([0-9.]+)} $text -> credit]} {
  error "$sdc sets no hold_credit"
}

puts "Earliest arrival at each lane's core-side inputs after the mean core_clk"
puts "arrival (ps), against the lane's hold credit of $credit ps."
puts ""
puts [format "%-8s %-9s %6s %10s  %s" lane session inputs earliest pin]
set failed 0
foreach session $sessions {
  set lanes {}
  set counts {}
  foreach row [read_table $folder/$session/lane_inputs.tsv] {
    dict with row {
      if {$early eq "" || $mean eq ""} {
        error "$session: no arrival at $pin"
      }
      set offset [expr {$early - $mean}]
      dict incr counts $lane
      if {![dict exists $lanes $lane] || $offset < [lindex [dict get $lanes $lane] 0]} {
        dict set lanes $lane [list $offset $pin]
      }
    }
  }
  if {[dict size $lanes] != 4} {
    error "$session: inputs of [dict size $lanes] lanes found, not 4"
  }
  dict for {lane entry} $lanes {
    lassign $entry offset pin
    set inputs [dict get $counts $lane]
    # The lane reads 27 bits of the bus (cfg_wdata[16:0], cfg_addr, cfg_valid,
    # cfg_write) and the core reset, which shift mode holds.
    if {$inputs < 27} {
      error "$session: $lane has $inputs input pins, fewer than the bus"
    }
    set good [expr {$offset >= $credit}]
    if {!$good} {
      set failed 1
    }
    puts [format "%-8s %-9s %6d %10.1f  %s  %s" $lane $session $inputs $offset $pin [verdict $good]]
  }
}
puts ""
puts "LANE INPUTS [expr {$failed ? "FAIL" : "PASS"}] (credit $credit ps)"
exit $failed
