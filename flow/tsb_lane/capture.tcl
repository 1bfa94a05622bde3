# The 50 capture flops stand behind their pins in the two lowest rows, the
# rising-edge flop of each line in the first row and the falling-edge one
# above it, so that every line has the same short path from its pin. They
# stay fixed from here on.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc overlaps_any {block x y width height} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < $x + $width && $x < [$other xMax]
        && [$other yMin] < $y + $height && $y < [$other yMax]} {
      return 1
    }
  }
  return 0
}

set placed 0
foreach port [concat [get_ports rx_data*] [get_ports rx_frame]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach sink [[$bterm getNet] getITerms] {
    set flop [$sink getInst]
    set master [$flop getMaster]
    if {[[$sink getMTerm] getName] ne "D" || ![string match SDF* [$master getName]]} {
      continue
    }
    set row [expr {[string match SDFL* [$master getName]] ? 1 : 0}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set width [$master getWidth]
    set x [expr {($pin_x - $width / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
    while {[overlaps_any $block $x $y $width $row_height]} {
      set x [expr {$x + $site_width}]
    }
    foreach site_row [$block getRows] {
      if {[lindex [$site_row getOrigin] 1] == $y} {
        $flop setOrient [$site_row getOrient]
      }
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr placed
  }
}
puts "Capture: $placed flops placed behind their pins"
if {$placed != 50} {
  utl::error FLW 931 "expected 50 capture flops behind the link pins, found $placed"
}
