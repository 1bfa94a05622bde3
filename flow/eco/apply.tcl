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

# ROUTING STATE
# The global router takes the routed database as its start, so that only
# the nets that the change touches are routed again.
set_routing_layers -signal M2-M7
set_routing_layers -clock M2-M7
source $env(ECO_ROUTE_LAYERS)
global_route -start_incremental

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm [escaped $name]]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm $name]
  }
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  # An input port drives its own buffer, whose output net the logic reads.
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc source_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    register {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
        touch $net
      }
    }
    port {
      set net [port_net $name]
    }
    pin {
      set net [[find_inst $name] findITerm $pin]
      set net [$net getNet]
    }
    default {
      error "ECO: cannot read the reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: no net for $reference"
  }
  return $net
}

# START
set start_places {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && ![string match FILLER* $name] && ![string match DECAP* $name]} {
    dict set start_places $inst [$inst getLocation]
  }
}

# NEW NETS AND REGISTERS
set scan_enable [[$block findBTerm scan_en] getNet]
set added_cells {}
set added_registers {}
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 2] {
    if {[lindex $reference 0] eq "net" && [$block findNet [lindex $reference 1]] eq "NULL"} {
      touch [odb::dbNet_create $block [lindex $reference 1]]
    }
  }
}
foreach register $eco_registers {
  lassign $register name master output
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(.*)$} $master -> edge size flavour]} {
    error "ECO: no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDF$edge${size}_$flavour] [escaped $name]]
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
  }
  [$flop findITerm QN] connect $net
  touch $net
  lappend added_registers $flop
}

# NEW LOGIC
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot make $name of $master"
  }
  foreach {pin reference} $connections {
    set net [source_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added_cells $inst
}

# CHANGED POINTS
set freed {}
foreach point $eco_points {
  lassign $point kind name pin reference
  set net [source_net $reference]
  switch $kind {
    register {
      set iterm [[find_inst $name] findITerm $pin]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
    }
    default {
      error "ECO: changed output ports are not handled ($name)"
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend freed $old
  }
  $iterm connect $net
  touch $net
}

# DEAD LOGIC
# Gates, buffers and inverters whose outputs no longer reach a load are
# removed, back to the registers, ports and macros.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set pending {}
foreach net $freed {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {$type ne "CORE" || [string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed "[$inst getName] $name"
    dict unset start_places $inst
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched $input 1
      lappend pending $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells that share its
# nets, in passes, so that the cells of a cone gather between the registers
# that they join. Legalization then moves them to free sites.
set new_insts [concat $added_registers $added_cells]
foreach inst $new_insts {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 20} {incr pass} {
  set moved 0
  foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loads_of $net] > 50} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        if {[[$neighbour getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count} {
      lappend placed_now [list $inst [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
  if {![info exists placed_now]} {
    break
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  unset placed_now
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: no first place for [$inst getName]"
  }
}

# ROOM
# Fill cells within reach of a cell to be placed are taken out, and every
# other cell is locked, so that legalization moves only the new cells.
proc make_room {insts} {
  set reach [expr {int($::env(ECO_ROOM_UM) * [$::block getDbUnitsPerMicron])}]
  set buckets {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" [list $x $y]
  }
  set taken 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match DECAP* $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach point [dict get $buckets $key] {
          if {abs([lindex $point 0] - $x) <= $reach && abs([lindex $point 1] - $y) <= $reach} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      odb::dbInst_destroy $inst
      incr taken
    }
  }
  incr ::fill_removed $taken
}

# Every cell of release 1.0 keeps its place: this lists any that moved.
proc moved_cells {stage} {
  set count 0
  dict for {inst place} $::start_places {
    if {[$inst getLocation] ne $place} {
      incr count
      puts $::report "moved at $stage: [$inst getName] from $place to [$inst getLocation]"
    }
  }
  puts $::report "cells moved at $stage: $count"
}

set fill_removed 0

proc lock_others {new_insts} {
  set ::status {}
  set fresh {}
  foreach inst $new_insts {
    dict set fresh $inst 1
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $fresh $inst]} {
      continue
    }
    set state [$inst getPlacementStatus]
    if {$state in {PLACED FIRM}} {
      dict set ::status $inst $state
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_others {} {
  dict for {inst state} $::status {
    $inst setPlacementStatus $state
  }
}

proc place_new {new_insts} {
  make_room $new_insts
  lock_others $new_insts
  detailed_placement
  unlock_others
}

place_new $new_insts
moved_cells placement

# CLOCK AND SCAN
# Each new register takes the nearest leaf of the register tree that clocks
# no SRAM, the enable of the nearest scan flop, and a place in the chain just
# ahead of the nearest chain flop.
proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  set sram 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
      set sram 1
    }
  }
  if {!$sram && $driver ne ""} {
    lappend leaves [list $net $driver]
  }
}

set chain_flops {}
set fresh_registers {}
foreach inst $added_registers {
  dict set fresh_registers $inst 1
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $fresh_registers $inst]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      lappend chain_flops $inst
    }
  }
}

foreach flop $added_registers {
  set best ""
  foreach leaf $leaves {
    set d [distance $flop [lindex $leaf 1]]
    if {$best eq "" || $d < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $d
    }
  }
  [$flop findITerm CLK] connect $best
  touch $best
  puts $report "clock [$flop getName] [$best getName]"

  set next ""
  foreach other $chain_flops {
    set d [distance $flop $other]
    if {$next eq "" || $d < $next_distance} {
      set next $other
      set next_distance $d
    }
  }
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  set chain_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $chain_net
  touch [[$next findITerm SE] getNet]
  puts $report "chain [$flop getName] ahead of [$next getName]"
}

# SUPPLIES
set power [$block findNet VDD]
set ground [$block findNet VSS]
foreach inst $new_insts {
  [$inst findITerm VDD] connect $power
  [$inst findITerm VSS] connect $ground
}

# REPAIR
# Only the new cells and the nets whose pins changed may be sized or
# buffered: everything else is held as it was signed off.
set_propagated_clock [all_clocks]
set known {}
foreach inst $new_insts {
  dict set known $inst 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $known $inst]}]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
lock_others $new_insts
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)
unlock_others
# Repair can take back cells that it made, so the new cells are listed
# afresh: every cell that was not in the start database.
set repair_insts {}
set new_insts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $start_places $inst] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  lappend new_insts $inst
  if {![dict exists $known $inst]} {
    lappend repair_insts $inst
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $repair_insts {
  [$inst findITerm VDD] connect $power
  [$inst findITerm VSS] connect $ground
}
place_new $new_insts
moved_cells repair

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0 \
  -output_drc $env(ECO_DRC_REPORT)
moved_cells routing

# FILL
filler_placement $env(ECO_FILL_CELLS)
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    if {[[$inst findITerm VDD] getNet] eq "NULL"} {
      [$inst findITerm VDD] connect $power
      [$inst findITerm VSS] connect $ground
    }
  }
}

moved_cells fill

# RECORD
puts $report "registers added [llength $added_registers]"
puts $report "cells added [llength $added_cells]"
puts $report "repair cells added [llength $repair_insts]"
puts $report "cells removed [llength $removed]"
puts $report "fill cells taken out $fill_removed"
puts $report "nets touched [dict size $touched]"
foreach entry $removed {
  puts $report "removed $entry"
}
foreach inst $repair_insts {
  puts $report "repair [$inst getName] [[$inst getMaster] getName]"
}
close $report
write_db $env(ECO_OUT)
