# CAPTURE CLOCK BRANCH
# One buffer for each half of the capture row hangs on the pin's own net,
# ahead of the tree, and drives the 25 flops of its half. Each buffer sits
# in the third row, above the middle of its half, so that no flop is more
# than a quarter of the lane away from it. The rising and falling flop of a
# line stand one above the other and share the same wire.
set block [ord::get_db_block]
set pin_net [[$block findBTerm rx_clk] getNet]
set parked [$block findNet capture_clock]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set halves {west {} east {}}
foreach pin [$parked getITerms] {
  set box [[$pin getInst] getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
  dict lappend halves $side $pin
}

set y [expr {[$core yMin] + 2 * $row_height}]
foreach row $rows {
  if {[lindex [$row getOrigin] 1] == $y} {
    set orient [$row getOrient]
  }
}
foreach side {west east} {
  set pins [dict get $halves $side]
  set total 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr total [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {($total / [llength $pins] - [$buffer_master getWidth] / 2 - [$core xMin]) \
    / $site_width * $site_width + [$core xMin]}]

  set buffer [odb::dbInst_create $block $buffer_master capture_buffer_$side]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block capture_clock_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  puts "Capture clock: capture_buffer_$side drives [llength $pins] flops"
}
odb::dbNet_destroy $parked
global_connect
detailed_placement
set_dont_touch [get_cells {capture_buffer_west capture_buffer_east}]
