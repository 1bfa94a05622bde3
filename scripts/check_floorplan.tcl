set level $env(CHECK_LEVEL)
set faults {}

proc fault {text} {
  upvar #0 faults faults
  lappend faults $text
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc setting {name} {
  set handle [open $::env(CHECK_CONFIG)]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $env(CHECK_DB)
read_sdc $env(CHECK_SDC)
if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# TARGETS
if {$level eq "tsb_lane"} {
  set target_utilization 58.0
  set top_layer M5
} else {
  set target_utilization 52.0
  set top_layer M7
}
set vertical_layers {M3 M5 M7}
set horizontal_layers {M2 M4 M6}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fault "routing: MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $top_layer"
}
if {[setting MIN_ROUTING_LAYER] ne "M2"} {
  fault "routing: MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]', not M2"
}
foreach swire_net [$block getNets] {
  foreach swire [$swire_net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fault "routing: supply wire of [$swire_net getName] on [$layer getName]"
        break
      }
    }
  }
}

# UTILIZATION
# Standard cells, taps and the level's own SRAMs over the core, with the
# lanes left out at the top.
set cell_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "tsb_lane"} {
    set lane_area [expr {$lane_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $lane_area}]
set utilization [expr {100.0 * $cell_area / $core_area}]

# The flow's report after the power grid gives the area at the floorplan,
# with scan flops and taps, lanes included.
set handle [open $env(CHECK_LOGS)/2_4_floorplan_pdn.log]
set pdn_log [read $handle]
close $handle
if {![regexp {Design area ([0-9.]+) um\^2} $pdn_log -> start_area]} {
  fault "utilization: no design area in the floorplan log"
  set start_area 0.0
}
set start_utilization [expr {100.0 * ($start_area - $lane_area) / $core_area}]
puts [format "Utilization: %.1f %% at the floorplan, %.1f %% placed, over %.0f um2" \
  $start_utilization $utilization $core_area]
if {abs($start_utilization - $target_utilization) > 2.0} {
  fault [format "utilization: %.1f %% at the floorplan, target %.0f %%" \
    $start_utilization $target_utilization]
}

# PINS
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return ""
}

proc pin_edge {name} {
  upvar #0 die_width width die_height height
  lassign [pin_place $name] x y
  if {$x eq ""} {
    return none
  }
  set distances [list [expr {$height - $y}] north $y south $x west [expr {$width - $x}] east]
  set best {}
  foreach {distance edge} $distances {
    lappend best [list $distance $edge]
  }
  return [lindex [lsort -real -index 0 $best] 0 1]
}

proc expect_pins {pattern edge {from ""} {to ""}} {
  upvar #0 vertical_layers vertical horizontal_layers horizontal
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    fault "pins: no port matches $pattern"
    return
  }
  foreach port $ports {
    set name [get_full_name $port]
    lassign [pin_place $name] x y layer
    set side [pin_edge $name]
    if {$side ne $edge} {
      fault "pins: $name is on the $side edge, not $edge"
      continue
    }
    set layers [expr {$edge in {north south} ? $vertical : $horizontal}]
    if {$layer ni $layers} {
      fault "pins: $name on $edge is on $layer"
    }
    set position [expr {$edge in {north south} ? $x : $y}]
    if {$from ne "" && ($position < $from || $position > $to)} {
      fault [format "pins: %s at %.2f um lies outside %.2f to %.2f um" $name $position $from $to]
    }
  }
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set centre [expr {$die_width / 2.0}]
if {$level eq "tsb_lane"} {
  expect_pins {rx_*} south
  expect_pins {rx_clk} south [expr {$centre - 1.0}] [expr {$centre + 1.0}]
  foreach pattern {core_clk core_rst_n cfg_* sample_* scan_*} {
    expect_pins $pattern north
  }
  lassign [pin_place {rx_data[0]}] first_x
  lassign [pin_place {rx_data[23]}] last_x
  if {$first_x eq "" || $last_x eq "" || $last_x - $first_x < 0.8 * $die_width} {
    fault "pins: the data lines do not spread under the capture row"
  }
} else {
  for {set k 0} {$k < 4} {incr k} {
    set lane [$block findInst u_lane$k]
    if {$lane eq "NULL"} {
      fault "macros: no lane u_lane$k"
      continue
    }
    lassign [box_um $lane] x1 y1 x2 y2
    expect_pins "rx_*$k rx_data$k*" south $x1 $x2
    set lane_centre [expr {($x1 + $x2) / 2.0}]
    expect_pins rx_clk$k south [expr {$lane_centre - 1.0}] [expr {$lane_centre + 1.0}]
  }
  expect_pins {cmd_*} north 0.0 [expr {$die_width / 4.0}]
  expect_pins {rec_*} north [expr {0.75 * $die_width}] $die_width
  expect_pins {trig_out core_clk core_rst_n} north [expr {$centre - 5.0}] [expr {$centre + 5.0}]
  expect_pins {smp_*} north
  set west_chains {0 1 2 3 4 5 6 7 8 9 20 21}
  for {set chain 0} {$chain < 24} {incr chain} {
    set edge [expr {$chain in $west_chains ? "west" : "east"}]
    expect_pins "scan_in\[$chain\] scan_out\[$chain\]" $edge
  }
  expect_pins scan_en west
}

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

if {$level eq "tsb"} {
  set previous_end ""
  for {set k 0} {$k < 4} {incr k} {
    set lane [$block findInst u_lane$k]
    if {$lane eq "NULL"} {
      continue
    }
    lassign [box_um $lane] x1 y1 x2 y2
    if {[$lane getOrient] ne "R0"} {
      fault "macros: u_lane$k is turned [$lane getOrient]"
    }
    if {$y1 > 0.001} {
      fault "macros: u_lane$k stands [format %.2f $y1] um above the south edge"
    }
    if {$previous_end ne ""} {
      set channel [expr {$x1 - $previous_end}]
      if {$channel < 8.0 || $channel > 10.0} {
        fault [format "macros: channel of %.2f um west of u_lane%d" $channel $k]
      }
    }
    set previous_end $x2
  }

  # SRAM pairs face each other: a mirrored macro with an unmirrored one
  # 8 um east of it, both in one row above the lanes.
  set srams [macros_of fakeram_256x64]
  set regfiles [macros_of fakeregfile_64x64]
  set row_y ""
  set west_macros {}
  set east_macros {}
  foreach inst [concat $srams $regfiles] {
    lassign [box_um $inst] x1 y1 x2 y2
    if {$row_y eq ""} {
      set row_y $y1
    } elseif {abs($y1 - $row_y) > 0.001} {
      fault "macros: [$inst getName] is out of the SRAM row"
    }
    switch [$inst getOrient] {
      MY { lappend west_macros [list $x2 $inst] }
      R0 { lappend east_macros [list $x1 $inst] }
      default { fault "macros: [$inst getName] is turned [$inst getOrient]" }
    }
  }
  if {[llength $west_macros] != [llength $east_macros]} {
    fault "macros: [llength $west_macros] mirrored SRAMs against [llength $east_macros] unmirrored"
  }
  foreach item $west_macros {
    lassign $item edge inst
    set partner 0
    foreach other $east_macros {
      if {abs([lindex $other 0] - $edge - 8.0) < 0.06} {
        set partner 1
      }
    }
    if {!$partner} {
      fault "macros: [$inst getName] faces no SRAM across an 8 um channel"
    }
  }
  foreach inst $regfiles {
    lassign [box_um $inst] x1
    foreach sram $srams {
      if {[lindex [box_um $sram] 0] > $x1} {
        fault "macros: [$inst getName] is not at the east end of the SRAM row"
        break
      }
    }
  }

  # Slice s of smp_data lies above the four macros of slice s.
  for {set slice 0} {$slice < 3} {incr slice} {
    set xs {}
    foreach sram $srams {
      if {[regexp {g_macro\\?\[(\d)\\?\]} [$sram getName] -> macro] && $macro % 3 == $slice} {
        lappend xs {*}[lrange [box_um $sram] 0 0] [lindex [box_um $sram] 2]
      }
    }
    if {[llength $xs] == 0} {
      fault "macros: no SRAM of slice $slice"
      continue
    }
    set from [expr {[tcl::mathfunc::min {*}$xs] - 15.0}]
    set to [expr {[tcl::mathfunc::max {*}$xs] + 5.0}]
    expect_pins "smp_data\[[expr {64 * $slice + 5}]\] smp_data\[[expr {64 * $slice + 60}]\]" north $from $to
  }

  # KEEP-OUTS
  # No cell may lie in the blockages that guard each SRAM's back and ends.
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
          && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        incr blocked
      }
    }
  }
  if {[llength [$block getBlockages]] < 3 * ([llength $srams] + [llength $regfiles])} {
    fault "keep-outs: [llength [$block getBlockages]] blockages for [expr {[llength $srams] + [llength $regfiles]}] SRAMs"
  }
  if {$blocked} {
    fault "keep-outs: $blocked cells inside the SRAM keep-outs"
  }
}

# SCAN CHAINS
# Each chain is traced from its input port: every flop of one clock, the
# falling-edge flops first, and the last one no synchroniser's first stage.
source flow/scan_chains.tcl
if {$level eq "tsb_lane"} {
  set chains {0 rx_clk rx_rst_n 1 core_clk {} 2 core_clk {} 3 core_clk {} 4 core_clk {}}
} else {
  set chains {20 core_clk core_rst_n 21 core_clk core_rst_n 22 core_clk core_rst_n 23 core_clk core_rst_n}
}
# Repair may have put buffers on the chain's nets, so each link is followed
# through buffers and inverters to the next scan input or scan output port.
# A port register's output also reaches its functional port, which is no
# link of the chain.
proc next_link {net} {
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $visited} {
      continue
    }
    lappend visited $net
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        return [list port [$port getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set stitched 0
foreach {chain clock async_ports} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set seen_rising 0
  set last ""
  set end ""
  while {1} {
    lassign [next_link $net] kind found
    if {$kind ne "flop"} {
      set end $found
      break
    }
    incr length
    set last $found
    if {$length > 100000} {
      break
    }
    if {[clock_of $found] ne $clock} {
      fault "chains: [$found getName] on chain $chain is clocked by '[clock_of $found]', not $clock"
    }
    if {[string match SDFL* [[$found getMaster] getName]]} {
      if {$seen_rising} {
        fault "chains: falling-edge flop [$found getName] follows a rising one on chain $chain"
      }
    } else {
      set seen_rising 1
    }
    set net [[$found findITerm QN] getNet]
  }
  if {$length == 0 || $end ne "scan_out\[$chain\]"} {
    fault "chains: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops, ends at '$end')"
  } elseif {[first_sync_stage $last $clock $async_ports]} {
    fault "chains: chain $chain ends on a synchroniser's first stage, [$last getName]"
  }
  puts "Chain $chain: $length flops of $clock"
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  fault "chains: $stitched of $scan_flops scan flops are stitched"
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 64} {
  fault "chains: scan_en drives $enable_loads pins without a buffer tree"
}

# SPARE CELLS
# Every group is whole, each data input of its cells sits on the group's
# tie net, and no point of the free core (2 um clear of macros and
# blockages, as the groups keep) lies further from a group than the level's
# SPARE_REACH_UM.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare_kinds {nand NAND2x1 nor NOR2x1 inv INVx1 buf BUFx2 ao AO22x1 flop SDFHx1}
set groups_wanted [setting SPARE_GROUPS]
set groups {}
set spare_cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {[regexp {^spare_(\d+)_tie$} $name -> group]} {
    lappend groups $group
  }
  if {[string match spare_* $name]} {
    incr spare_cells
  }
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr placed_cells
  }
}
if {$groups_wanted eq "" || [llength $groups] < $groups_wanted} {
  fault "spares: [llength $groups] groups, the configuration asks for '$groups_wanted'"
}
set centres {}
foreach group $groups {
  set tie [$block findInst spare_${group}_tie]
  set low [[$tie findITerm L] getNet]
  lappend centres [cell_centre $tie]
  foreach {kind master} $spare_kinds {
    set inst [$block findInst spare_${group}_$kind]
    if {$inst eq "NULL" || ![string match ${master}_ASAP7_75t_* [[$inst getMaster] getName]]} {
      fault "spares: group $group has no $master ($kind)"
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK" && [$pin getNet] ne $low} {
        fault "spares: [$inst getName]/[[$pin getMTerm] getName] is not tied low by spare_${group}_tie"
      }
    }
  }
}
set share [expr {100.0 * $spare_cells / max($placed_cells, 1)}]
if {$share < 1.0 || $share > 2.5} {
  fault [format "spares: %d spare cells are %.2f%% of %d placed cells, not 1 to 2.5%%" $spare_cells $share $placed_cells]
}

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
set step [ord::microns_to_dbu 2.0]
set halo [ord::microns_to_dbu 2.0]
set free_points 0
set farthest 0
set farthest_at ""
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    set free 1
    foreach box $obstacles {
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    incr free_points
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "(%.1f, %.1f)" [um $x] [um $y]]
    }
  }
}
set reach [setting SPARE_REACH_UM]
puts [format "Spares: %d groups, %d cells (%.2f%% of placed cells), farthest free point %.1f um from a group" \
  [llength $groups] $spare_cells $share [um $farthest]]
if {![string is double -strict $reach] || [um $farthest] > $reach} {
  fault [format "spares: the free point at %s lies %.1f um from the nearest group, against a reach of '%s' um" $farthest_at [um $farthest] $reach]
}

# VERDICT
if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: $level, [llength $faults] faults"
  foreach line [lrange $faults 0 39] {
    puts "  $line"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASS: $level"
