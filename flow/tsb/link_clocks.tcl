# LINK CLOCK BUFFERS
# Each lane stands on the die's south edge over its link ports, so every
# link line runs from its port to a port buffer beside the lane and back to
# its lane pin. A line whose pin lies near the channel had a short detour
# and reached its flop up to 13 ps before the others, which put the capture
# off the centre of its window. The buffers now stand in a column on each
# side of the lane: the clock's at the foot of the east column, and each
# line's at the height that gives its line the clock's detour. The clock's
# and the lines' buffers keep their cells through every repair, since a line
# buffer that repair resized moved its line's capture by up to 10 ps.
set block [ord::get_db_block]
set link_clock_cell $::env(LINK_CLOCK_CELL)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc port_buffer {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach pin [[$port getNet] getITerms] {
    set inst [$pin getInst]
    if {![[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  utl::error FLW 951 "port $port_name has no port buffer"
}

proc link_lines {link} {
  set lines {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[string match "rx_data$link\\\[*" $name] || $name eq "rx_frame$link"} {
      lappend lines $port
    }
  }
  if {[llength $lines] == 0} {
    utl::error FLW 952 "link $link has no line ports"
  }
  return $lines
}

for {set link 0} {$link < 4} {incr link} {
  set clock_port [$block findBTerm rx_clk$link]
  set clock_box [$clock_port getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set port_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]

  set line_cells {}
  foreach port [link_lines $link] {
    set line_buffer [port_buffer [$port getName]]
    dict incr line_cells [[$line_buffer getMaster] getName]
    set_dont_touch [get_cells [$line_buffer getName]]
  }
  set line_cell [lindex [lsort -integer -decreasing -stride 2 -index 1 $line_cells] 0]

  # LINE DETOURS
  set lane_box [[$block findInst u_lane$link] getBBox]
  set column_east [expr {[$lane_box xMax] + 4 * $site_width}]
  set column_west [expr {[$lane_box xMin] - 4 * $site_width}]
  set clock_reach [expr {$column_east - $clock_x}]
  foreach port [link_lines $link] {
    set line_buffer [port_buffer [$port getName]]
    set pin_box [$port getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set column [expr {$pin_x > $clock_x ? $column_east : $column_west}]
    set rise [expr {max(0, $clock_reach - abs($column - $pin_x))}]
    set width [[$line_buffer getMaster] getWidth]
    $line_buffer setLocation [expr {$column - $width / 2}] [expr {$port_y + $rise}]
  }

  set x [ord::dbu_to_microns $column_east]
  set y [ord::dbu_to_microns $port_y]
  set buffer [insert_buffer -buffer_cell $link_clock_cell -net [get_nets [[$clock_port getNet] getName]] \
    -location [list $x $y] -buffer_name rx_clk${link}_link -net_name rx_clk${link}_link]
  set_dont_touch [get_cells [get_full_name $buffer]]
  puts [format "Link clock: rx_clk%d buffer %s (%s) at %.2f %.2f, %d line buffers (%s) at %.2f um from their ports" \
    $link [get_full_name $buffer] $link_clock_cell $x $y [llength [link_lines $link]] $line_cell \
    [ord::dbu_to_microns $clock_reach]]
}
