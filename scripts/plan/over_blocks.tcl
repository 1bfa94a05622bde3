foreach lib $env(PLAN_LIBS) {
  read_liberty $lib
}
read_db $env(PLAN_DB)
read_spef $env(PLAN_SPEF)
set ::clock_tree_built 1
read_sdc $env(PLAN_SDC)
set_propagated_clock [all_clocks]

# BLOCK OUTLINES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outlines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set kind [expr {[string match u_lane* [$inst getName]] ? "lane" : "sram"}]
  set box [$inst getBBox]
  lappend outlines [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROUTED WIRE
# A segment counts along its centre line, without the half width that its
# rectangle runs past each end, so the sum is the wire's own length.
proc add_length {lengths key layer length} {
  upvar $lengths sums
  dict set sums $key $layer [expr {[dict exists $sums $key $layer] ? [dict get $sums $key $layer] + $length : $length}]
}

proc wire_lengths {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set lengths [dict create all {} lane {} sram {}]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {$horizontal} {
      lassign [list [expr {$x0 + $width / 2.0}] [expr {$x1 - $width / 2.0}] [expr {($y0 + $y1) / 2.0}]] from to across
    } else {
      lassign [list [expr {$y0 + $width / 2.0}] [expr {$y1 - $width / 2.0}] [expr {($x0 + $x1) / 2.0}]] from to across
    }
    add_length lengths all $layer [expr {$to - $from}]
    foreach outline $::outlines {
      lassign $outline kind bx0 by0 bx1 by1
      if {$horizontal} {
        lassign [list $by0 $by1 $bx0 $bx1] low high start end
      } else {
        lassign [list $bx0 $bx1 $by0 $by1] low high start end
      }
      set inside [expr {min($to, $end) - max($from, $start)}]
      if {$across >= $low && $across <= $high && $inside > 0} {
        add_length lengths $kind $layer $inside
      }
    }
  }
  return $lengths
}

proc total {by_layer} {
  set sum 0.0
  foreach length [dict values $by_layer] {
    set sum [expr {$sum + $length}]
  }
  return [expr {$sum / $::dbu}]
}

proc layer_list {by_layer} {
  set items {}
  foreach layer [lsort -dictionary [dict keys $by_layer]] {
    if {[dict get $by_layer $layer] < 0.05 * $::dbu} {
      continue
    }
    lappend items [format "%s %.1f" $layer [expr {[dict get $by_layer $layer] / $::dbu}]]
  }
  return [join $items ", "]
}

# NETS OVER A LANE OR AN SRAM
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set lengths [wire_lengths $wire]
  set lane [total [dict get $lengths lane]]
  set sram [total [dict get $lengths sram]]
  if {$lane + $sram > 0} {
    lappend rows [list $net [total [dict get $lengths all]] $lane $sram $lengths]
  }
}
set rows [lsort -real -decreasing -index 1 $rows]

# SLEW AT THE SINKS
set count [expr {[info exists env(PLAN_ROWS)] ? $env(PLAN_ROWS) : 10}]
set out [open $env(PLAN_OUT) w]
puts $out [join {net type routed_um over_lane_um over_sram_um driver driver_cell sinks worst_sink sink_slew_ps
  layers_um over_blocks_um} \t]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row net routed lane sram lengths
  set name [$net getName]
  set driver -
  set cell -
  set sinks 0
  set worst -
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      continue
    }
    incr sinks
    set value [get_property $pin slew_max]
    if {$value > $slew} {
      set slew $value
      set worst [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets $name]] {
    if {[get_property $port direction] eq "input"} {
      set driver [get_full_name $port]
      set cell port
    } else {
      incr sinks
    }
  }
  set over [dict merge [dict get $lengths lane] [dict get $lengths sram]]
  foreach layer [dict keys [dict get $lengths lane]] {
    if {[dict exists $lengths sram $layer]} {
      dict set over $layer [expr {[dict get $lengths lane $layer] + [dict get $lengths sram $layer]}]
    }
  }
  set line [list $name [string tolower [$net getSigType]] [format %.1f $routed] [format %.1f $lane] [format %.1f $sram] \
    $driver $cell $sinks $worst [format %.1f $slew] [layer_list [dict get $lengths all]] [layer_list $over]]
  puts $out [join $line \t]
  puts [join $line "  "]
}
close $out
puts "[llength $rows] nets run over a lane or an SRAM; written $env(PLAN_OUT)"
