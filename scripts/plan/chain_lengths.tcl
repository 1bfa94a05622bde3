proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

# NEXT STAGE
# From a net through buffers and inverters to the SI pin of a scan flop, a
# lane's scan input or a scan output port.
proc next_stage {start} {
  set nets [list $start]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]] && $name eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $name]} {
        lappend found [list block $pin]
      } elseif {[is_repeater $inst] && [set out [output_net $inst]] ne "NULL"} {
        lappend nets $out
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$start getName] reaches [llength $found] scan stages, not one"
  }
  return [lindex $found 0]
}

# CLOCK OF A FLOP
# Up the clock pin's net through buffers and clock gates to a port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      return [$driver getName]
    }
    set net $input
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# CHAINS OF ONE LEVEL
# Each chain is walked from its scan input port, flop by flop from QN to
# the next SI. A lane's chain counts as the lane's own count for that port.
proc walk_chains {level lane_chains} {
  set block [ord::get_db_block]
  set rows {}
  foreach name [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
    if {![string match scan_in* $name]} {
      continue
    }
    set net [[$block findBTerm $name] getNet]
    set flops 0
    set falling 0
    set clocks {}
    set lanes {}
    set first -
    while 1 {
      lassign [next_stage $net] kind stage
      if {$kind eq "port"} {
        set output $stage
        break
      }
      if {$kind eq "block"} {
        set lane [[$stage getInst] getName]
        set port [[$stage getMTerm] getName]
        lassign [dict get $lane_chains $port] count lane_falling lane_clock lane_output
        incr flops $count
        incr falling $lane_falling
        lappend clocks $lane_clock
        lappend lanes $lane/$port
        set net [[[$stage getInst] findITerm $lane_output] getNet]
        continue
      }
      if {$first eq "-"} {
        set first [$stage getName]
      }
      incr flops
      if {[string match SDFL* [[$stage getMaster] getName]]} {
        incr falling
      }
      lappend clocks [clock_root $stage]
      set net [[$stage findITerm QN] getNet]
      if {$flops > 100000} {
        error "$name: the chain closes on itself"
      }
    }
    lappend rows [list $level $name $output [join [lsort -unique $clocks] +] $flops $falling \
      [expr {[llength $lanes] ? [join $lanes " "] : "-"}] $first]
  }
  return $rows
}

proc scan_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# LANE, THEN TOP
read_db $env(PLAN_LANE_DB)
set lane_rows [walk_chains tsb_lane {}]
set lane_flops [scan_flops]
set lane_chains {}
foreach row $lane_rows {
  lassign $row level input output clock flops falling
  dict set lane_chains $input [list $flops $falling $clock $output]
}
ord::clear
read_db $env(PLAN_TOP_DB)
set top_rows [walk_chains tsb $lane_chains]
set top_flops [scan_flops]

set out [open $env(PLAN_OUT) w]
puts $out [join {level input output clock flops falling through first} \t]
foreach row [concat $lane_rows $top_rows] {
  puts $out [join $row \t]
}
close $out

# SHIFT CYCLES
# Falling-edge flops lead every chain, so a chain shifts in as many cycles
# as it has flops, and chains shifted together take as many as the longest.
proc summary {label rows} {
  set lengths [lmap row $rows { lindex $row 4 }]
  set sum [tcl::mathop::+ {*}$lengths]
  puts [format "%-28s %3d chains %6d flops  shortest %5d  mean %7.1f  longest %5d  shift cycles %5d" \
    $label [llength $rows] $sum [tcl::mathfunc::min {*}$lengths] [expr {double($sum) / [llength $rows]}] \
    [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
foreach row [concat $lane_rows $top_rows] {
  puts [join $row "  "]
}
foreach level {tsb_lane tsb} flops [list $lane_flops $top_flops] rows [list $lane_rows [lsearch -all -inline -index 6 $top_rows -]] {
  puts "$level: $flops scan flops, [tcl::mathop::+ {*}[lmap row $rows { lindex $row 4 }]] of them on chains"
}
foreach clock [lsort -unique [lmap row $lane_rows { lindex $row 3 }]] {
  summary "lane, $clock" [lsearch -all -inline -index 3 $lane_rows $clock]
}
summary "top's own, core_clk" [lsearch -all -inline -index 6 $top_rows -]
summary "block, at its ports" $top_rows
