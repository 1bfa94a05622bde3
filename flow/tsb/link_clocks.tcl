# LINK CLOCK BUFFERS
# Each link line reaches its lane through a port buffer in the nearest
# channel or margin, and the clock has to carry the same detour, or the
# capture sits off the centre of its window. The clock pin lies mid-lane,
# so its buffer stands beside the line buffers east of it. The clock's and
# the lines' buffers keep their cells through every repair, since a line
# buffer that repair resized moved its line's capture by up to 10 ps.
set block [ord::get_db_block]
set link_clock_cell $::env(LINK_CLOCK_CELL)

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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set link 0} {$link < 4} {incr link} {
  set clock_port [$block findBTerm rx_clk$link]
  set clock_box [$clock_port getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

  set east {}
  set west {}
  set line_cells {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match "rx_data$link\\\[*" $name] && $name ne "rx_frame$link"} {
      continue
    }
    set line_buffer [port_buffer $name]
    dict incr line_cells [[$line_buffer getMaster] getName]
    set_dont_touch [get_cells [$line_buffer getName]]
    set centre [inst_centre $line_buffer]
    if {[lindex $centre 0] > $clock_x} {
      lappend east $centre
    } else {
      lappend west $centre
    }
  }
  set line_cell [lindex [lsort -integer -decreasing -stride 2 -index 1 $line_cells] 0]
  set side [expr {[llength $east] > 0 ? $east : $west}]
  if {[llength $side] == 0} {
    utl::error FLW 952 "link $link has no line buffers"
  }
  set sum_x 0
  set sum_y 0
  foreach centre $side {
    lassign $centre x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $side]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $side]}]]

  set buffer [insert_buffer -buffer_cell $link_clock_cell -net [get_nets [[$clock_port getNet] getName]] \
    -location [list $x $y] -buffer_name rx_clk${link}_link -net_name rx_clk${link}_link]
  set_dont_touch [get_cells [get_full_name $buffer]]
  puts [format "Link clock: rx_clk%d buffer %s (%s) at %.2f %.2f, beside %d line buffers (%s)" \
    $link [get_full_name $buffer] $link_clock_cell $x $y [llength $side] $line_cell]
}
