set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set edge_margin 1.5

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge from to} {
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / $count}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.384} -force_to_die_boundary
    incr index
  }
}

# LINK PINS, SOUTH
# The clock sits at the centre of the capture row with the data lines spread
# evenly on both sides, so its tree reaches both ends with equal wire.
set south [concat rx_rst_n [port_bits rx_data*] rx_frame]
set centre [expr {$die_width / 2.0}]
set south_pitch [expr {($die_width - 2 * $edge_margin) / 27.0}]
place_pin -pin_name rx_clk -layer M5 -location [list $centre 0.0] \
  -pin_size {0.024 0.384} -force_to_die_boundary
spread_pins [lrange $south 0 12] south $edge_margin [expr {$centre - $south_pitch / 2.0}]
spread_pins [lrange $south 13 end] south [expr {$centre + $south_pitch / 2.0}] \
  [expr {$die_width - $edge_margin}]

# CORE PINS, NORTH
# Configuration pins face the command decoder to the west, the sample
# stream faces the reorder logic east of the lane's centre. The scan pins
# sit next to the clock at the centre, since the top reaches lanes 0 and 1
# from the west edge and lanes 2 and 3 from the east edge.
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] \
  -pin_size {0.024 0.384} -force_to_die_boundary
set west_group [concat cfg_valid cfg_write [port_bits cfg_addr*] [port_bits cfg_wdata*] \
  [port_bits cfg_rdata*] cfg_rvalid core_rst_n scan_en [port_bits scan_in*] \
  [port_bits scan_out*]]
set east_group [concat [port_bits sample_data*] [port_bits sample_level*] sample_valid]
spread_pins $west_group north $edge_margin [expr {$centre - 0.5}]
spread_pins $east_group north [expr {$centre + 0.5}] [expr {$die_width - $edge_margin}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "port [$bterm getName] has no place on the edge"
  }
}
