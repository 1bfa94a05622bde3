# LANE CLOCK PINS
# The tree gives each lane's core_clk pin a leaf buffer of its own, but
# balances the pins only within its 20 ps skew bound, and the plan leaves
# 10 ps between them. Each leaf buffer takes the tree cell that brings its
# pin nearest a common arrival, chosen over every cell of the tree.
set lane_cells [split $::env(LANE_PIN_CELLS)]
set lane_drivers {}
for {set lane 0} {$lane < 4} {incr lane} {
  set pin [[[ord::get_db_block] findInst u_lane$lane] findITerm core_clk]
  set driver ""
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [llength [[$pin getNet] getITerms]] != 2} {
    utl::error FLW 955 "u_lane$lane/core_clk has no leaf buffer of its own"
  }
  lappend lane_drivers $driver
}

# The arrival counts the tree inside the lane as its view gives it at the
# pin's slew, since a weaker leaf buffer also slows the lane's own tree.
source $::env(PROJECT_DIR)/flow/clock_arrival.tcl
proc lane_pin_arrival {lane} {
  set pin [get_pins u_lane$lane/core_clk]
  set inner [inner_tree $::env(LANE_VIEWS)/tsb_lane_slow.lib core_clk [get_property $pin slew_max_rise]]
  return [expr {[get_property $pin arrival_max_rise] + [lindex $inner 1]}]
}

# Each lane's arrival with each cell, the others as they stand.
set options {}
foreach driver $lane_drivers lane {0 1 2 3} {
  set kept [$driver getMaster]
  foreach cell $lane_cells {
    $driver swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    dict set options $lane $cell [lane_pin_arrival $lane]
  }
  $driver swapMaster $kept
}

# The common arrival with the least spread over the four pins.
set best ""
dict for {lane cells} $options {
  dict for {cell target} $cells {
    set chosen {}
    set arrivals {}
    dict for {other other_cells} $options {
      set nearest ""
      dict for {other_cell arrival} $other_cells {
        if {$nearest eq "" || abs($arrival - $target) < abs([lindex $nearest 1] - $target)} {
          set nearest [list $other_cell $arrival]
        }
      }
      lappend chosen [lindex $nearest 0]
      lappend arrivals [lindex $nearest 1]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$best eq "" || $spread < [lindex $best 0]} {
      set best [list $spread $chosen]
    }
  }
}

estimate_parasitics -placement
set before [lmap lane {0 1 2 3} { lane_pin_arrival $lane }]
foreach driver $lane_drivers cell [lindex $best 1] {
  $driver swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch [get_cells [$driver getName]]
}
estimate_parasitics -placement
set after [lmap lane {0 1 2 3} { lane_pin_arrival $lane }]
puts [format "Lane clock pins: arrivals %s ps before, %s ps after, with %s" \
  [join [lmap value $before { format %.1f $value }] " "] \
  [join [lmap value $after { format %.1f $value }] " "] [lindex $best 1]]
