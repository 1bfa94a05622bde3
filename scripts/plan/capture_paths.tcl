source [file join [file dirname [info script]] .. checks flat_design.tcl]

# The capture check's slacks count against the SDC, so its window slack is
# this much above the timer's.
set folded 25.0

proc ps {value} {
  return [format %.1f $value]
}

proc level_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return lane
    }
  }
  return top
}

# DRIVING CELL
# Read from the constraints, since the timer keeps no name for it.
set drivers {}
foreach sdc $env(CAPTURE_SDC_FILES) {
  set handle [open $sdc]
  foreach {-> cell} [regexp -all -inline -- {set_driving_cell -lib_cell (\S+)} [read $handle]] {
    lappend drivers $cell
  }
  close $handle
}
set drivers [lsort -unique $drivers]
if {[llength $drivers] != 1} {
  error "the constraints name [llength $drivers] driving cells: $drivers"
}
set driver [lindex $drivers 0]

# WINDOW SLACKS OF THE CAPTURE CHECK
set window {}
set handle [open $env(CAPTURE_CHECK_TABLE)]
gets $handle header
if {![string match "port\tlane\tedge\tflop\tsetup\thold\t*" $header]} {
  error "$env(CAPTURE_CHECK_TABLE) has the header '$header'"
}
while {[gets $handle row] >= 0} {
  lassign [split $row \t] port lane edge flop setup hold
  dict set window $flop setup [expr {$setup + $folded}]
  dict set window $flop hold [expr {$hold + $folded}]
}
close $handle

# PATH REPORT
# The timer's own report of one path, split into the data points, the
# clock points and the figures of the check. A line that fits none of them
# stops the run, so the table never leaves out a stage.
proc read_path {port data check} {
  set delay [dict get {setup max hold min} $check]
  with_output_to_variable report {
    report_checks -from $port -to $data -path_delay $delay -format full_clock_expanded -fields {input_pin} -digits 3
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
    error "no $check path from $port to $data"
  }
  set number {(-?[0-9]+\.[0-9]+)}
  set path [dict create data {} clock {} edges {}]
  set section data
  set body 0
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^-+$} $line]} {
      set body 1
      continue
    }
    if {!$body || $line eq ""} {
      continue
    }
    if {[regexp "^$number +$number +(\\^|v) +(\\S+) +\\((\\S+)\\)\$" $line -> incr time edge pin cell]} {
      dict lappend path $section [list $pin $cell $incr $time]
    } elseif {[regexp "^$number +$number +clock (\\S+) \\((rise|fall) edge\\)\$" $line -> incr time clock edge]} {
      dict lappend path edges [list $edge $time]
      if {[llength [dict get $path edges]] == 2} {
        set section clock
      }
    } elseif {[regexp "^$number +$number +(?:\\^|v) +input external delay\$" $line -> incr time]} {
      dict set path external $incr
    } elseif {[regexp "^$number +$number +clock (network delay \\(propagated\\)|source latency)\$" $line -> incr time]} {
      if {$incr != 0.0} {
        error "$port to $data: clock latency of $incr ps ahead of the port"
      }
    } elseif {[regexp "^$number +$number +clock uncertainty\$" $line -> incr time]} {
      dict set path uncertainty [expr {abs($incr)}]
    } elseif {[regexp "^$number +$number +clock reconvergence pessimism\$" $line -> incr time]} {
      dict set path crpr $incr
    } elseif {[regexp "^$number +$number +library (setup|hold) time\$" $line -> incr time]} {
      dict set path library [expr {abs($incr)}]
    } elseif {[regexp "^$number +slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      dict set path slack $slack
    } elseif {[regexp "^-?$number +data (arrival|required) time\$" $line]} {
      continue
    } else {
      error "$port to $data: unread report line '$line'"
    }
  }
  foreach key {external uncertainty crpr library slack} {
    if {![dict exists $path $key]} {
      error "$port to $data: the report gives no $key"
    }
  }
  return $path
}

# STAGES
# One row for each cell: its delay and the wire after it up to the next
# cell's input, and the arrival there. The first row is the port's driving
# cell. Every wire is counted with the level of the cell that drives it.
proc stages {points start} {
  set rows {}
  set shares [dict create driver 0.0 top 0.0 lane 0.0]
  set current {}
  foreach point $points {
    lassign $point pin cell incr time
    if {$cell eq "in"} {
      set current [list "$pin driving cell" $::driver driver $incr 0.0]
      dict set shares driver $incr
      continue
    }
    if {$current eq ""} {
      error "the path does not begin at a port"
    }
    set object [get_pins $pin]
    set instance [get_full_name [get_cells -of_objects $object]]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
      lset current 4 $incr
      lassign $current name type level delay wire
      lappend rows [list $name $type $level [ps $delay] [ps $wire] [ps [expr {$time - $start}]]]
      set share [expr {$level eq "driver" ? "top" : $level}]
      dict set shares $share [expr {[dict get $shares $share] + $wire}]
      set current [list $instance $cell [level_of $instance] 0.0 0.0]
    } elseif {$direction eq "output"} {
      lset current 3 $incr
      set level [lindex $current 2]
      dict set shares $level [expr {[dict get $shares $level] + $incr}]
    } else {
      error "$pin is neither an input nor an output"
    }
  }
  set total [expr {[dict get $shares driver] + [dict get $shares top] + [dict get $shares lane]}]
  if {abs($total - ($time - $start)) > 0.01} {
    error "the stages add up to [ps $total] ps of [ps [expr {$time - $start}]] ps"
  }
  lassign $current name type level
  lappend rows [list "$name ([lindex [split [lindex $points end 0] /] end])" $type $level "" "" [ps [expr {$time - $start}]]]
  return [list $rows $shares [expr {$time - $start}]]
}

proc write_table {handle title rows} {
  set header {Instance Cell Level {Cell (ps)} {Wire (ps)} {Arrival (ps)}}
  set widths {}
  for {set index 0} {$index < 6} {incr index} {
    set width [string length [lindex $header $index]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $handle $title
  puts $handle ""
  puts $handle $rule
  puts $handle [string trimright [join [lmap width $widths text $header {format %-${width}s $text}] "  "]]
  puts $handle $rule
  foreach row $rows {
    set cells {}
    foreach width $widths text $row index {0 1 2 3 4 5} {
      lappend cells [format [expr {$index < 3 ? "%-${width}s" : "%${width}s"}] $text]
    }
    puts $handle [string trimright [join $cells "  "]]
  }
  puts $handle $rule
  puts $handle ""
}

# TABLES
set corner $env(CHECK_CORNER)
set handle [open $env(CAPTURE_OUT) w]
foreach request $env(CAPTURE_LINES) {
  if {![regexp {^([^:]+):(rise|fall):(setup|hold)$} $request -> port_name edge check]} {
    error "'$request' is no line:edge:check request"
  }
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    error "no port $port_name"
  }
  if {![regexp {^rx_(?:data|frame)([0-9]+)} $port_name -> link]} {
    error "$port_name is no link line"
  }
  set clock [get_clocks rx_clk$link]
  set flops [all_registers -${edge}_clock $clock -cells]
  set flop {}
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $end]
    if {[lsearch -exact [lmap item $flops {get_full_name $item}] [get_full_name $cell]] >= 0} {
      set flop [get_full_name $cell]
      set data [get_full_name $end]
    }
  }
  if {$flop eq ""} {
    error "$port_name meets no $edge-edge flop of [get_full_name $clock]"
  }
  if {![dict exists $window $flop]} {
    error "$flop is not in the capture check's table"
  }

  set path [read_path $port_name $data $check]
  set edges [dict get $path edges]
  if {[llength $edges] != 2} {
    error "$port_name to $flop: [llength $edges] clock edges in the report"
  }
  lassign [lindex $edges 0] launch_edge launch
  lassign [lindex $edges 1] capture_edge capture
  if {$capture_edge ne $edge} {
    error "$flop captures on the $capture_edge edge, not the $edge edge"
  }
  set external [dict get $path external]
  set uncertainty [dict get $path uncertainty]
  set library [dict get $path library]
  lassign [stages [dict get $path data] [expr {$launch + $external}]] data_rows data_shares d
  lassign [stages [dict get $path clock] $capture] clock_rows clock_shares c

  # The rule's bound on d - c, from the report's own edges, input delay and
  # uncertainty: 80 - t_setup and t_hold - 97 at 800 ps.
  if {$check eq "setup"} {
    set bound [expr {$capture - $launch - $external - $uncertainty}]
    set margin [expr {$bound - $library - ($d - $c)}]
    set rule "d - c <= [ps $bound] - t_setup"
  } else {
    set bound [expr {$capture - $launch + $uncertainty - $external}]
    set margin [expr {($d - $c) - ($library + $bound)}]
    set rule "d - c >= t_hold [expr {$bound < 0 ? "-" : "+"}] [ps [expr {abs($bound)}]]"
  }
  set slack [dict get $path slack]
  if {abs($margin + [dict get $path crpr] - $slack) > 0.01} {
    error "$flop $check at $corner: rule margin [ps $margin] ps against timer slack $slack ps"
  }
  set late [expr {$check eq "setup" ? "late (max)" : "early (min)"}]
  set early [expr {$check eq "setup" ? "early (min)" : "late (max)"}]

  set title "$port_name into [lindex [split $flop /] end], $check at $corner"
  puts $handle $title
  puts $handle [string repeat ~ [string length $title]]
  puts $handle ""
  write_table $handle "Data path d, from ``$port_name`` to D:" $data_rows
  write_table $handle "Clock path c, [get_full_name $clock] $edge edge, from ``[get_full_name $clock]`` to the clock pin:" $clock_rows
  puts $handle "Data arrivals are $late and clock arrivals $early, with the OCV derates of the"
  puts $handle "constraints as the timer applies them. Both count from the ideal edge at the"
  puts $handle "input of the port's driving cell, and the data path after its [ps $external] ps input delay."
  puts $handle "A wire is counted with the level of the cell that drives it, so the wire"
  puts $handle "from a top cell over the lane's pin to the lane's first cell counts as the top's."
  puts $handle ""

  set rows [list \
    [list d [ps $d]] \
    [list c [ps $c]] \
    [list "d - c" [ps [expr {$d - $c}]]] \
    [list "t_$check" [ps $library]] \
    [list "bound, $rule" [ps [expr {$check eq "setup" ? $bound - $library : $library + $bound}]]] \
    [list "rule margin" [ps $margin]] \
    [list "SDC slack" [ps $slack]] \
    [list "window slack of the capture check" [ps [dict get $window $flop $check]]]]
  foreach level {driver top lane} {
    set share [expr {[dict get $data_shares $level] - [dict get $clock_shares $level]}]
    lappend rows [list "d - c from the $level ([ps [dict get $data_shares $level]] - [ps [dict get $clock_shares $level]])" [ps $share]]
  }
  set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}] 8]
  set rule_line "[string repeat = $width]  ========"
  puts $handle $rule_line
  puts $handle [format "%-${width}s  %8s" Figure ps]
  puts $handle $rule_line
  foreach row $rows {
    puts $handle [format "%-${width}s  %8s" {*}$row]
  }
  puts $handle $rule_line
  puts $handle ""
  puts "capture path: $port_name $check at $corner, d [ps $d], c [ps $c], d - c [ps [expr {$d - $c}]],\
    margin [ps $margin], window slack [ps [dict get $window $flop $check]]"
}
close $handle
