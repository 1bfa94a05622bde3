# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by place before the clock tree exists, so a hop can
# join two flops on different leaves, and the skew between leaves then
# needs a hold buffer. Once the tree is built, each chain keeps its flops,
# ports and edge order, and is walked again from its first flop, nearest
# flop next, where a hop to another leaf counts SCAN_LEAF_CHANGE_UM more.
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

# CHAINS
# Each leaf goes whole to the chain that held most of its flops, so that no
# leaf is split between chains. A chain keeps its ports and the flops at
# both ends, whose input and output may be shared with logic, and its
# falling-edge flops, which must lead.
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
  set members [dict create]
  set total 0
  dict for {bterm chain} $chains {
    foreach inst [dict get $chain old] {
      if {[dict exists $fixed $inst]} {
        dict lappend members [dict get $fixed $inst] $inst
      } else {
        dict lappend members [dict get $owner [clock_leaf $inst]] $inst
      }
      incr total
    }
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
  set stitched 0
  dict for {bterm chain} $chains {
    set old [dict get $chain old]
    set first [lindex $old 0]
    set last [lindex $old end]
    set falling {}
    set rising {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $members $bterm]] {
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
    incr stitched [llength [chain_from $bterm]]
    set line [format "%-12s %5d -> %5d flops  leaf changes %5d -> %5d  length %8.1f -> %8.1f um" \
      $bterm [llength $old] [llength $new] [leaf_changes $old] [leaf_changes $new] \
      [chain_length_um $old] [chain_length_um $new]]
    puts "Scan order: $line"
    puts $report $line
  }
  close $report
  if {$stitched != $total} {
    utl::error FLW 941 "$stitched of $total scan flops are on a chain after reordering"
  }
  foreach name [lsort -unique $old_nets] {
    drop_unloaded [$block findNet $name]
  }
}
