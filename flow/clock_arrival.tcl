# The arrival of the active edge at each clock pin, midway between early
# and late, less the edge's own time in the waveform.
proc pin_arrival {clock pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "fall"}]]]
  return [expr {($early + $late) / 2.0 - $edge_time}]
}

# The clock tree paths of a hardened block's view, read at the slew that
# reaches its pin: {min max} in time units, derates of the view included.
proc inner_tree {lib_file pin slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set found {}
  set start [string first "pin(\"$pin\")" $text]
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

# Macros are the instances of LEF blocks: the lanes and both SRAMs.
proc macro_cells {} {
  set cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name == [$master getName]"]
      }
    }
  }
  return $cells
}

proc add_sink {group args} {
  upvar arrivals arrivals counts counts
  dict lappend arrivals $group {*}$args
  dict incr counts $group
}

# One line for each clock and group of sinks: count, earliest, latest,
# spread and mean arrival. Flops are grouped by pairs of label and name
# pattern, of which the last that matches wins. Macro pins are grouped by
# their master, and clock gates are left out. The registers of a hardened
# block are its pin arrival plus the tree inside it, as its view gives.
proc report_clock_arrival {groups block block_lib} {
  set macros [macro_cells]
  puts [format "%-10s %-22s %6s %8s %8s %8s %8s" clock group sinks min max spread mean]
  foreach clock [all_clocks] {
    set arrivals {}
    set counts {}
    set grouped 0
    set sinks [all_registers -clock $clock -clock_pins]
    foreach macro $macros {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock] && $pin ni $sinks} {
          lappend sinks $pin
        }
      }
    }
    foreach pin $sinks {
      if {[get_name $clock] ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        continue
      }
      set edge [expr {[string match SDFL* $master] || [string match DFFL* $master] ? "fall" : "rise"}]
      set time [pin_arrival $clock $pin $edge]
      if {$cell in $macros} {
        add_sink "$master pins" $time
        if {$master eq $block} {
          set slew [get_property $pin slew_max_rise]
          lassign [inner_tree $block_lib [get_name [get_property $pin liberty_port]] $slew] inner_min inner_max
          add_sink "$master registers" [expr {$time + $inner_min}] [expr {$time + $inner_max}]
        }
        continue
      }
      set group registers
      foreach {label pattern} $groups {
        if {[string match $pattern [get_full_name $cell]]} {
          set group $label
        }
      }
      if {$group ne "registers"} {
        set grouped 1
      }
      add_sink $group $time
      add_sink "all registers" $time
    }
    if {!$grouped} {
      dict unset arrivals "all registers"
    }
    dict for {group times} $arrivals {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%-10s %-22s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $group \
        [dict get $counts $group] $low $high [expr {$high - $low}] $mean]
    }
  }
  puts ""
}
