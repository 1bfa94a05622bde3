read_db $env(CHECK_DB)
if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}
set block [ord::get_db_block]

proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# CLASSES
# Flops and latches and clock gates go by their master, the cells that the
# flow adds to the clock trees and for hold by the names it gives them.
proc cell_class {cell name} {
  if {[regexp {^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
    return flops
  }
  if {[string match ICG* $cell]} {
    return clock_gates
  }
  if {[string match clkbuf_* $name] || [string match clkload* $name] || [string match capture_buffer_* $name]} {
    return clock_tree
  }
  if {[string match hold* $name]} {
    return hold
  }
  return logic
}

# CELLS BY FLAVOUR
# Fill and decap cells are physical only and count in neither the share nor
# the utilization. Taps count in the utilization only.
set counts {L 0 R 0 SL 0}
set classes {flops clock_gates clock_tree hold logic}
foreach class $classes {
  foreach flavour {L R SL} {
    set by_class($class,$flavour) 0
  }
}
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {[$master getName] eq "tsb_lane"} {
    set lane_area [expr {$lane_area + [um2 $master]}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {$type eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "[$inst getName] has no flavour: [$master getName]"
  }
  dict incr counts $flavour
  incr by_class([cell_class [$master getName] [$inst getName]],$flavour)
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $lane_area}]

set handle [open $env(CHECK_OUT) w]
puts $handle [join {lvt rvt slvt taps cell_area macro_area core_area} \t]
puts $handle [join [list [dict get $counts L] [dict get $counts R] [dict get $counts SL] $taps \
  [format %.1f $cell_area] [format %.1f $macro_area] [format %.1f $core_area]] \t]
close $handle

set handle [open [file rootname $env(CHECK_OUT)]_classes.tsv w]
puts $handle [join {class lvt rvt slvt} \t]
foreach class $classes {
  puts $handle [join [list $class $by_class($class,L) $by_class($class,R) $by_class($class,SL)] \t]
}
close $handle
puts "cells by flavour written to $env(CHECK_OUT)"
