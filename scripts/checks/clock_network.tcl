proc net_loads {driver} {
  set loads {}
  set iterator [[get_nets -of_objects $driver] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && ![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

# From each clock port through buffers, inverters and clock gates to the
# register and SRAM clock pins, across the lane boundary where the lanes are
# linked in. Gives every pin of the trees and the registers behind a gate.
proc clock_network {} {
  set tree_pins {}
  set gated {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend tree_pins $source
      set queue [list [list $source 0]]
      while {[llength $queue]} {
        lassign [lindex $queue 0] driver behind_gate
        set queue [lrange $queue 1 end]
        foreach load [net_loads $driver] {
          lappend tree_pins $load
          set cell [get_cells -of_objects $load]
          set master [get_property $cell ref_name]
          if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            set gate [expr {$behind_gate || [string match ICG* $master]}]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              lappend tree_pins $output
              lappend queue [list $output $gate]
            }
          } elseif {$behind_gate} {
            dict set gated [get_full_name $cell] 1
          }
        }
      }
    }
  }
  return [list $tree_pins $gated]
}
