read_db $env(CHECK_DB)
if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set outside 0

proc report {what box} {
  global die outside
  if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} {
    return
  }
  incr outside
  if {$outside <= 20} {
    puts [format "  outside: %s (%.3f %.3f) (%.3f %.3f)" $what \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# INSTANCES AND PINS
set counts [dict create instances 0 pins 0 "special wires" 0 wires 0 blockages 0]
foreach inst [$block getInsts] {
  report "instance [$inst getName]" [$inst getBBox]
  dict incr counts instances
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      report "pin [$bterm getName] [[$box getTechLayer] getName]" $box
      dict incr counts pins
    }
  }
}

# WIRES
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
      report "special wire [$net getName] $layer" $box
      dict incr counts "special wires"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    report "wire [$net getName]" [$wire getBBox]
    dict incr counts wires
  }
}
foreach blockage [$block getBlockages] {
  report "blockage" [$blockage getBBox]
  dict incr counts blockages
}
foreach obstruction [$block getObstructions] {
  report "obstruction" [$obstruction getBBox]
  dict incr counts blockages
}

if {[dict get $counts instances] == 0 || [dict get $counts "special wires"] == 0 || [dict get $counts wires] == 0} {
  error "[$block getName]: no instances, supply or signal wires in $env(CHECK_DB)"
}
puts [format "%s: die (0 0) (%.3f %.3f), %s" [$block getName] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
  [join [lmap {name count} $counts {format "%d %s" $count $name}] ", "]]
puts "[$block getName]: $outside shapes outside the die"
exit [expr {$outside ? 1 : 0}]
