# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by place before the clock tree exists, so a hop can
# join two flops on different leaves, and the skew between leaves then
# needs a hold buffer. Once the tree is built, each chain keeps its ports
# and edge order, and is walked again from its first flop, nearest flop
# next, where a hop to another leaf counts SCAN_LEAF_CHANGE_UM more.
source $::env(PROJECT_DIR)/flow/scan_chains.tcl

# The flow buffers ports, and repair buffers a flop's output, with
# inverter pairs too, so the walk passes through buffers and inverters to
# the next SI pin of the same polarity.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_next {net} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {!$inverted && [[$pin getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return $inst
      }
      if {[$pin isInputSignal] && [is_repeater $inst]} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] $flip]
          }
        }
      }
    }
  }
  return ""
}

proc chain_from {in_port} {
  set net [[[ord::get_db_block] findBTerm $in_port] getNet]
  set chain {}
  while {[set inst [scan_next $net]] ne ""} {
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $chain
}

# The pin that takes the chain's end: the output port itself, or the input
# of the buffer chain before it.
proc chain_end {out_port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $out_port]
  set net [$term getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return $term
    }
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set term $pin
        set net [$pin getNet]
      }
    }
  }
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getName]
    }
  }
  return [$net getName]
}

proc by_leaf {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set penalty [ord::microns_to_dbu $::env(SCAN_LEAF_CHANGE_UM)]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list {*}[cell_centre $inst] [clock_leaf $inst] $inst]
  }
  set left [lrange $keyed 1 end]
  set last [lindex $keyed 0]
  set order [list [lindex $last 3]]
  while {[llength $left]} {
    lassign $last x y leaf
    set best 0
    set best_cost ""
    set index 0
    foreach item $left {
      set cost [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {[lindex $item 2] ne $leaf} {
        incr cost $penalty
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set last [lindex $left $best]
    lappend order [lindex $last 3]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach inst $chain {
    set leaf [clock_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# RESTITCH
# Every SI pin of the chains leaves its net first, since a flop may change
# chains, and each chain is wired again from the net that fed its first
# flop. Repeaters and QN nets left without a load go.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        return
      }
      set driver $pin
    }
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    if {![is_repeater $inst]} {
      return
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc stitch {chain head} {
  set previous $head
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
}

# CHAIN BALANCE
# Each chain takes the mean count of scan flops of its clock as its target
# and must end within SCAN_CHAIN_TOLERANCE flops of it. A clock with one
# chain keeps all of its flops.
proc chain_clock {chain} {
  set counts [dict create]
  foreach inst $chain {
    dict incr counts [clock_of $inst]
  }
  set best ""
  dict for {clock count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $clock
    }
  }
  return $best
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [cell_centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance_to {point places} {
  set best ""
  foreach place $places {
    set distance [expr {abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Centres of leaf groups and kept flops
proc chain_places {groups kept} {
  set places {}
  dict for {leaf insts} $groups {
    lappend places [centroid $insts]
  }
  foreach inst $kept {
    lappend places [cell_centre $inst]
  }
  return $places
}

# Two chains are neighbours where a place of one has its nearest place of
# another chain in the other.
proc chain_neighbours {names places} {
  set neighbours [dict create]
  foreach name $names {
    dict set neighbours $name {}
  }
  foreach name $names {
    foreach point [dict get $places $name] {
      set nearest ""
      set best ""
      foreach other $names {
        if {$other eq $name} {
          continue
        }
        set distance [distance_to $point [dict get $places $other]]
        if {$distance ne "" && ($best eq "" || $distance < $best)} {
          set best $distance
          set nearest $other
        }
      }
      if {$nearest ne "" && $nearest ni [dict get $neighbours $name]} {
        dict lappend neighbours $name $nearest
      }
      if {$nearest ne "" && $name ni [dict get $neighbours $nearest]} {
        dict lappend neighbours $nearest $name
      }
    }
  }
  return $neighbours
}

proc hops_from {sources neighbours} {
  set hops [dict create]
  foreach name $sources {
    dict set hops $name 0
  }
  set queue $sources
  while {[llength $queue]} {
    set queue [lassign $queue name]
    foreach next [dict get $neighbours $name] {
      if {![dict exists $hops $next]} {
        dict set hops $next [expr {[dict get $hops $name] + 1}]
        lappend queue $next
      }
    }
  }
  return $hops
}

# While the chain furthest from the target is more than the tolerance away,
# it gives its leaf group nearest to a neighbour on the other side of the
# target, or takes that neighbour's group nearest to it. A group that would
# carry either chain past the tolerance is split, and its flops nearest the
# taking chain go over. Where no neighbour stands on the other side, the
# group goes to the neighbour on the way to the nearest chain that does,
# which passes it on.
proc balance_clock {names target tolerance groups_name sizes_name kept moves_name} {
  upvar $groups_name groups $sizes_name sizes $moves_name moves
  set places [dict create]
  set group_count 0
  foreach name $names {
    dict set places $name [chain_places [dict get $groups $name] [dict get $kept $name]]
    incr group_count [dict size [dict get $groups $name]]
  }
  set neighbours [chain_neighbours $names $places]

  for {set step 0} {1} {incr step} {
    set active ""
    set worst $tolerance
    foreach name $names {
      set off [expr {abs([dict get $sizes $name] - $target)}]
      if {$off > $worst} {
        set active $name
        set worst $off
      }
    }
    if {$active eq ""} {
      return
    }
    if {$step > 4 * $group_count} {
      utl::error FLW 943 "$active is still [format %.1f $worst] flops from its target of [format %.1f $target] after $step moves"
    }

    # Partners on the other side of the target, or on the way to one
    set over [expr {[dict get $sizes $active] > $target}]
    set others {}
    foreach name $names {
      set size [dict get $sizes $name]
      if {($over && $size < $target) || (!$over && $size > $target)} {
        lappend others $name
      }
    }
    set hops [hops_from $others $neighbours]
    set partners {}
    set fewest ""
    foreach name [dict get $neighbours $active] {
      if {![dict exists $hops $name]} {
        continue
      }
      set count [dict get $hops $name]
      if {$fewest eq "" || $count < $fewest} {
        set partners [list $name]
        set fewest $count
      } elseif {$count == $fewest} {
        lappend partners $name
      }
    }
    if {![llength $partners]} {
      set partners $others
      set fewest 0
    }
    set direct [expr {$fewest == 0}]

    # Nearest group
    if {$over} {
      set givers [list $active]
      set takers $partners
    } else {
      set givers $partners
      set takers [list $active]
    }
    set best ""
    foreach giver $givers {
      dict for {leaf insts} [dict get $groups $giver] {
        set point [centroid $insts]
        foreach taker $takers {
          set distance [distance_to $point [dict get $places $taker]]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set move [list $giver $leaf $taker]
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 944 "$active is [format %.1f $worst] flops from its target, and no flop of its neighbours can move"
    }

    # Whole or split
    lassign $move giver leaf taker
    set insts [dict get $groups $giver $leaf]
    set count [llength $insts]
    set excess [expr {[dict get $sizes $giver] - $target}]
    set room [expr {$target - [dict get $sizes $taker]}]
    set fits [expr {$count <= ($over ? $excess : $room) + $tolerance}]
    if {$direct && $count > min($excess, $room) + $tolerance} {
      set fits 0
    }
    if {$fits} {
      set moving $insts
      dict unset groups $giver $leaf
    } else {
      if {$direct} {
        set share [expr {min(round(($excess + $room) / 2.0), int(floor(min($excess, $room) + $tolerance)))}]
      } else {
        set share [expr {round($over ? $excess : $room)}]
      }
      set share [expr {max(1, min($share, $count - 1))}]
      set keyed {}
      foreach inst $insts {
        lappend keyed [list [distance_to [cell_centre $inst] [dict get $places $taker]] $inst]
      }
      set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
      set moving [lrange $sorted 0 $share-1]
      dict set groups $giver $leaf [lrange $sorted $share end]
    }
    set held {}
    if {[dict exists $groups $taker $leaf]} {
      set held [dict get $groups $taker $leaf]
    }
    dict set groups $taker $leaf [concat $held $moving]
    dict incr sizes $giver [expr {-[llength $moving]}]
    dict incr sizes $taker [llength $moving]
    foreach name [list $giver $taker] {
      dict set places $name [chain_places [dict get $groups $name] [dict get $kept $name]]
    }
    lappend moves [list $leaf $giver $taker [llength $moving] [expr {$fits ? "whole" : "split"}]]
  }
}

# CHAINS
# Each leaf goes whole to the chain that held most of its flops, and the
# chains of each clock are then balanced. A chain keeps its ports and the
# flops at both ends, whose input and output may be shared with logic, and
# its falling-edge flops, which must lead.
proc reorder_chains {report_path} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} {
      continue
    }
    set old [chain_from $bterm]
    if {[llength $old] == 0} {
      continue
    }
    set out_port "scan_out\[$index\]"
    set end [chain_end $out_port]
    if {[$end getNet] ne [[[lindex $old end] findITerm QN] getNet]} {
      utl::error FLW 942 "$bterm: the walk from the input stops at [[lindex $old end] getName], short of $out_port"
    }
    dict set chains $bterm [dict create old $old head [[[lindex $old 0] findITerm SI] getNet]]
  }

  set votes [dict create]
  set fixed [dict create]
  dict for {bterm chain} $chains {
    set old [dict get $chain old]
    dict set fixed [lindex $old 0] $bterm
    dict set fixed [lindex $old end] $bterm
    foreach inst $old {
      dict incr votes "[clock_leaf $inst] $bterm"
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        dict set fixed $inst $bterm
      }
    }
  }
  set owner [dict create]
  set best [dict create]
  dict for {key count} $votes {
    lassign $key leaf bterm
    if {![dict exists $best $leaf] || $count > [dict get $best $leaf]} {
      dict set best $leaf $count
      dict set owner $leaf $bterm
    }
  }

  # Leaf groups by owner
  set groups [dict create]
  set kept [dict create]
  set sizes [dict create]
  set clocks [dict create]
  set chain_clocks [dict create]
  dict for {bterm chain} $chains {
    dict set groups $bterm {}
    dict set kept $bterm {}
    dict set sizes $bterm 0
    set clock [chain_clock [dict get $chain old]]
    dict set chain_clocks $bterm $clock
    dict lappend clocks $clock $bterm
  }
  set total 0
  dict for {bterm chain} $chains {
    foreach inst [dict get $chain old] {
      if {[dict exists $fixed $inst]} {
        set holder [dict get $fixed $inst]
        dict lappend kept $holder $inst
      } else {
        set leaf [clock_leaf $inst]
        set holder [dict get $owner $leaf]
        set held {}
        if {[dict exists $groups $holder $leaf]} {
          set held [dict get $groups $holder $leaf]
        }
        dict set groups $holder $leaf [lappend held $inst]
      }
      dict incr sizes $holder
      incr total
    }
  }
  set owned $sizes

  # Balance by clock
  set tolerance 20
  if {[info exists ::env(SCAN_CHAIN_TOLERANCE)]} {
    set tolerance $::env(SCAN_CHAIN_TOLERANCE)
  }
  set targets [dict create]
  set moves [dict create]
  dict for {clock names} $clocks {
    set count 0
    foreach name $names {
      incr count [dict get $sizes $name]
    }
    set target [expr {double($count) / [llength $names]}]
    foreach name $names {
      dict set targets $name $target
    }
    set clock_moves {}
    if {[llength $names] > 1} {
      balance_clock $names $target $tolerance groups sizes $kept clock_moves
    }
    dict set moves $clock $clock_moves
  }

  set old_nets {}
  dict for {bterm chain} $chains {
    foreach inst [dict get $chain old] {
      set pin [$inst findITerm SI]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
  }

  set report [open $report_path w]
  set header [format "%-12s %-10s %8s %8s %8s %8s  %-14s  %s" chain clock stitched "by leaf" balanced target \
    "leaf changes" "length um"]
  puts "Scan order: $header"
  puts $report $header
  set stitched 0
  set outside {}
  dict for {bterm chain} $chains {
    set old [dict get $chain old]
    set first [lindex $old 0]
    set last [lindex $old end]
    set members [dict get $kept $bterm]
    dict for {leaf insts} [dict get $groups $bterm] {
      lappend members {*}$insts
    }
    set falling {}
    set rising {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      if {$inst eq $first || $inst eq $last} {
        continue
      }
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set new [by_leaf [concat [list $first] $falling]]
    set new [concat $new [lrange [by_leaf [concat [list [lindex $new end]] $rising]] 1 end] [list $last]]
    stitch $new [dict get $chain head]
    set length [llength [chain_from $bterm]]
    incr stitched $length

    set clock [dict get $chain_clocks $bterm]
    set target [dict get $targets $bterm]
    if {[llength [dict get $clocks $clock]] > 1 && abs($length - $target) > $tolerance} {
      lappend outside "$bterm $length"
    }
    set line [format "%-12s %-10s %8d %8d %8d %8.1f  %5d -> %5d  %8.1f -> %8.1f" \
      $bterm $clock [llength $old] [dict get $owned $bterm] $length $target \
      [leaf_changes $old] [leaf_changes $new] [chain_length_um $old] [chain_length_um $new]]
    puts "Scan order: $line"
    puts $report $line
  }

  # Leaf groups moved
  dict for {clock clock_moves} $moves {
    if {[llength [dict get $clocks $clock]] < 2} {
      continue
    }
    set split [llength [lsearch -all -index 4 $clock_moves split]]
    set line "$clock: [llength $clock_moves] groups moved, $split of them split, tolerance $tolerance flops"
    puts "Scan order: $line"
    puts $report ""
    puts $report $line
    foreach move $clock_moves {
      lassign $move leaf giver taker count kind
      puts $report [format "  %-12s -> %-12s %4d flops  %-5s  %s" $giver $taker $count $kind $leaf]
    }
  }
  close $report

  if {$stitched != $total} {
    utl::error FLW 941 "$stitched of $total scan flops are on a chain after reordering"
  }
  if {[llength $outside]} {
    utl::error FLW 945 "chains more than $tolerance flops from their target: [join $outside {, }]"
  }
  foreach name [lsort -unique $old_nets] {
    drop_unloaded [$block findNet $name]
  }
}
