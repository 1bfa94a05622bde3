# CORNERS
define_corners slow fast
foreach lib $env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $env(ECO_START)
read_sdc $env(ECO_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $env(ECO_REPORT) w]
source $env(ECO_PATCH)

set_routing_layers -signal $env(ECO_LAYERS)
global_route -start_incremental

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name in the database"
  }
  return $net
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Distance from a place to the nearest cell pin of a net.
proc reach {net place} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [place_of [$iterm getInst]] $place]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# START
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SPARE GROUPS
# A group is free while its gate's and inverter's inputs are still on its
# tie net.
proc free_cell {group kind} {
  set inst [$::block findInst spare_${group}_$kind]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "spare_${group}_low"} {
      return ""
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return ""
    }
  }
  return $inst
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> group]} {
    lappend groups $group
  }
}

# Layers of a net's present wire, vias by their lower layer.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict set layers V[[[$shape getTechVia] getBottomLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# CHOICE
# Every net whose pins change is routed again, so its present layers
# change too. Each free group is scored with each mapping by the masks
# that its nets touch, then by the wire that it adds: the distance to the
# nearest pin of each input net and to every moved pin.
set fixed_layers {}
foreach move $eco_moves {
  foreach layer [wire_layers [find_net [lindex $move 3]]] {
    dict set fixed_layers $layer 1
  }
}
set moved_places {}
foreach move $eco_moves {
  lappend moved_places [place_of [find_inst [lindex $move 0]]]
}
set mappings {}
foreach select $eco_select {
  foreach blocker $eco_block {
    lassign $select select_net select_polarity
    lassign $blocker block_net block_polarity
    if {$select_polarity eq "neg" && $block_polarity eq "pos"} {
      lappend mappings [list nor $select_net $block_net]
    } elseif {$select_polarity eq "pos" && $block_polarity eq "neg"} {
      lappend mappings [list nand $select_net $block_net]
    }
  }
}
set trials {}
foreach group $groups {
  set inverter [free_cell $group inv]
  if {$inverter eq ""} {
    continue
  }
  foreach mapping $mappings {
    lassign $mapping kind select_net block_net
    set gate [free_cell $group $kind]
    if {$gate eq ""} {
      continue
    }
    set place [place_of $gate]
    set cost [expr {[reach [find_net $select_net] $place] + [reach [find_net $block_net] $place]}]
    foreach moved $moved_places {
      set cost [expr {$cost + [distance $moved $place]}]
    }
    set layers $fixed_layers
    foreach net [list $select_net $block_net spare_${group}_low] {
      foreach layer [wire_layers [find_net $net]] {
        dict set layers $layer 1
      }
    }
    set layers [lsort [dict keys $layers]]
    lappend trials [list [llength $layers] $cost $group $kind $select_net $block_net $layers]
  }
}
if {![llength $trials]} {
  error "ECO: no free spare group"
}
set trials [lsort -integer -index 0 [lsort -integer -index 1 $trials]]
puts $report "choices, best first (masks of the touched wires, added wire by distance in um):"
foreach trial [lrange $trials 0 9] {
  lassign $trial masks cost group kind select_net block_net layers
  puts $report "  $masks [um $cost] group $group $kind of $select_net and $block_net ($layers)"
}
set choice [expr {[info exists ::env(ECO_CHOICE)] ? $::env(ECO_CHOICE) : 0}]
lassign [lindex $trials $choice] masks cost group kind select_net block_net layers
puts $report "chosen: choice $choice, group $group, $kind of $select_net and $block_net"
puts $report "layers of the touched wires before the change: $layers"

# EDIT
# The spare gate makes the select signal with the block signal, its
# inverter the other polarity. The used spares stay dont_touch.
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}
set gate [find_inst spare_${group}_$kind]
set inverter [find_inst spare_${group}_inv]
set tie_net [find_net spare_${group}_low]
touch $tie_net
$tie_net setDoNotTouch 0
foreach inst [list $gate $inverter] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}
set select_new [odb::dbNet_create $block eco_select]
set select_new_n [odb::dbNet_create $block eco_select_n]
[$gate findITerm A] connect [find_net $select_net]
[$gate findITerm B] connect [find_net $block_net]
touch [find_net $select_net]
touch [find_net $block_net]
if {$kind eq "nor"} {
  [$gate findITerm Y] connect $select_new
  [$inverter findITerm A] connect $select_new
  [$inverter findITerm Y] connect $select_new_n
} else {
  [$gate findITerm Y] connect $select_new_n
  [$inverter findITerm A] connect $select_new_n
  [$inverter findITerm Y] connect $select_new
}
touch $select_new
touch $select_new_n
foreach move $eco_moves {
  lassign $move name pin polarity old_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {[$old getName] ne $old_name} {
    error "ECO: $name/$pin is on [$old getName], not on $old_name"
  }
  $iterm disconnect
  $iterm connect [expr {$polarity eq "pos" ? $select_new : $select_new_n}]
  touch $old
  puts $report "moved $name/$pin from $old_name to [expr {$polarity eq "pos" ? "eco_select" : "eco_select_n"}]"
}
$tie_net setDoNotTouch 1
foreach inst [list $gate $inverter] {
  $inst setDoNotTouch 1
  puts $report "spare [$inst getName] [[$inst getMaster] getName] at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}

# Every spare input that is not used stays on its tie net.
set untied 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr untied
    }
  }
}
if {$untied} {
  error "ECO: $untied spare inputs are left open"
}

# TIMING BEFORE ROUTING
estimate_parasitics -placement
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  puts $report "through [$gate getName], $corner:"
  foreach check {max min} {
    set path [find_timing_paths -through [get_pins [$gate getName]/Y] -path_delay $check -corner $corner]
    puts $report "  $check slack [get_property $path slack]"
  }
}

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $env(ECO_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $env(ECO_LAYERS) -] 1] -verbose 0 -output_drc $env(ECO_DRC_REPORT)

# RECORD
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $start_places $name] master place
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$place ne [$inst getLocation]} {
    incr moved
  }
}
puts $report "cells added $added"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "cells removed [expr {[dict size $start_places] - ([llength [$block getInsts]] - $added)}]"
puts $report "nets touched [dict size $touched]: [lsort [dict keys $touched]]"
close $report
if {$added || $resized || $moved} {
  error "ECO: the base layers changed"
}
write_db $env(ECO_OUT)
