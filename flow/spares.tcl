# SPARE CELLS
# Groups of spare gates on an even grid over the free core, for later
# metal-only changes. Every data input of a group is tied low by the group's
# own tie cell, so the gates draw leakage only. The flop's clock joins
# core_clk before the tree is built, because the sign-off wants every
# register clocked, and so the flop draws its clock pin's power too. The
# gates are dont_touch so that repair leaves them. The flop stays free,
# since the clock tree builder stops on a dont_touch flop.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spare_masters {
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  inv  INVx1_ASAP7_75t_L
  buf  BUFx2_ASAP7_75t_L
  ao   AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L
set groups_wanted $::env(SPARE_GROUPS)
set ::spare_halo [ord::microns_to_dbu 2.0]

# FREE CORE
# A grid point is kept when it lies clear of every macro, block and
# placement blockage by the halo.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend ::spare_obstacles [$blockage getBBox]
}

proc is_free {x y} {
  foreach box $::spare_obstacles {
    if {$x > [$box xMin] - $::spare_halo && $x < [$box xMax] + $::spare_halo
        && $y > [$box yMin] - $::spare_halo && $y < [$box yMax] + $::spare_halo} {
      return 0
    }
  }
  return 1
}

# Free area counted on a 1 um raster gives a first pitch. Pitches from
# half to three times that are then tried in steps of a quarter micron, and
# the grid with the fewest groups that still reach the count wins, the
# nearest to the first pitch among equals.
set step [ord::microns_to_dbu 1.0]
set free_points 0
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    incr free_points [is_free $x $y]
  }
}
set first_pitch [expr {int(sqrt(double($free_points) / $groups_wanted)) * $step}]

# A lattice point on a macro or a blockage moves to the nearest free point
# within half a pitch, so that the narrow bands between macros get groups
# too, unless a group already stands within half a pitch.
proc nearest_free {x y reach} {
  set step [ord::microns_to_dbu 0.5]
  set best ""
  for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {($best eq "" || $distance < [lindex $best 0]) && [is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return [lrange $best 1 end]
}

proc grid_points {core pitch} {
  set points {}
  set reach [expr {$pitch / 2}]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      if {[is_free $x $y]} {
        lappend points [list $x $y]
        continue
      }
      set moved [nearest_free $x $y $reach]
      if {$moved eq "" || [lindex $moved 0] < [$core xMin] || [lindex $moved 0] >= [$core xMax]
          || [lindex $moved 1] < [$core yMin] || [lindex $moved 1] >= [$core yMax]} {
        continue
      }
      set crowded 0
      foreach point $points {
        if {abs([lindex $point 0] - [lindex $moved 0]) + abs([lindex $point 1] - [lindex $moved 1]) < $reach} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend points $moved
      }
    }
  }
  return $points
}

set points {}
for {set pitch [expr {$first_pitch / 2}]} {$pitch <= 3 * $first_pitch} {incr pitch [expr {$step / 4}]} {
  set trial [grid_points $core $pitch]
  set count [llength $trial]
  if {$count < $groups_wanted} {
    continue
  }
  if {$points eq "" || $count < [llength $points] || ($count == [llength $points]
      && abs($pitch - $first_pitch) < abs($best_pitch - $first_pitch))} {
    set points $trial
    set best_pitch $pitch
  }
}
if {$points eq ""} {
  utl::error FLW 952 "no grid over the free core holds $groups_wanted spare groups"
}
set pitch $best_pitch

# GROUPS
set db [ord::get_db]
set clock_net [[$block findBTerm core_clk] getNet]
set group 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set offset 0
  foreach {kind master_name} $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach pin [$master getMTerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      if {[$pin getSigType] eq "CLOCK"} {
        [$inst findITerm [$pin getName]] connect $clock_net
      } elseif {[$pin getSigType] eq "SIGNAL"} {
        [$inst findITerm [$pin getName]] connect $tie_net
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr group
}
puts "Spares: $group groups of [expr {[llength $spare_masters] / 2}] cells and a tie cell,\
  pitch [ord::dbu_to_microns $pitch] um"
