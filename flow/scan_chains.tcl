proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_of {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name $clocks]
}

# SCAN CELLS OF ONE CLOCK
# Falling-edge flops come first in every chain, since a chain may pass from
# a falling to a rising edge in one shift cycle but not the other way round.
proc scan_cells {clock} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_of $inst] eq $clock} {
      lappend cells $inst
    }
  }
  return $cells
}

proc sort_by {insts axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [cell_centre $inst] $index] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Cuts a list into parts of equal count along one axis.
proc split_by {insts axis parts} {
  set sorted [sort_by $insts $axis]
  set count [llength $sorted]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# ORDER WITHIN A CHAIN
# The chain runs away from the edge that holds its ports on one half of its
# group and back on the other, in bands of 2 um, so that both ends lie near
# the ports.
proc snake {insts edge} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set lateral [expr {$edge in {north south} ? "x" : "y"}]
  set depth_index [expr {$edge in {north south} ? 1 : 0}]
  set lateral_index [expr {1 - $depth_index}]
  set away [expr {$edge in {north east} ? -1 : 1}]
  set band [ord::microns_to_dbu 2.0]

  lassign [split_by $insts $lateral 2] outward inward
  set order {}
  foreach half [list $outward $inward] direction [list $away [expr {-$away}]] {
    set keyed {}
    foreach inst $half {
      set centre [cell_centre $inst]
      set depth [expr {$direction * [lindex $centre $depth_index]}]
      set band_index [expr {int(floor(double($depth) / $band))}]
      set side [lindex $centre $lateral_index]
      if {$band_index % 2} {
        set side [expr {-$side}]
      }
      lappend keyed [list $band_index $side $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Falling-edge flops lead, each group in its own snake.
proc falling_first {insts edge} {
  set falling {}
  set rising {}
  foreach inst $insts {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [concat [snake $falling $edge] [snake $rising $edge]]
}

# SYNCHRONISER STAGES
# A flop whose data comes from a register of another clock, or from an
# asynchronous port, is a synchroniser's first stage. A chain never ends on
# one, or its scan output would carry an unsynchronised crossing.
proc first_sync_stage {inst clock async_ports} {
  set data_pin [get_pins [$inst getName]/D]
  foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[get_property $start is_port]} {
      if {$name in $async_ports} {
        return 1
      }
      continue
    }
    set clocks [get_property $start clocks]
    if {$clocks ne "" && [get_full_name $clocks] ne $clock} {
      return 1
    }
  }
  return 0
}

# Where the tail is a first stage, the latest flop that is none moves to
# the end, so falling-edge flops stay ahead of rising ones.
proc settle_tail {chain clock async_ports} {
  if {![first_sync_stage [lindex $chain end] $clock $async_ports]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![first_sync_stage $inst $clock $async_ports]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  utl::error FLW 911 "every flop of the $clock chain is a synchroniser's first stage"
}

# WIRING
# The ports exist in the RTL with the outputs tied low: the tie cell goes
# and the last flop drives the port. Stitched after the flow has buffered
# its ports, each scan port gets a buffer of its own where it has none.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $pin connect $net
  }
  return $net
}

proc port_buffer {port} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] ""} $port]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_pin {buffer direction} {
  foreach pin [$buffer getITerms] {
    if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
      return $pin
    }
  }
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc stitch_chain {chain in_port out_port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $in_port] getNet]
  set previous ""
  foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal] && [is_buffer [$pin getInst]]} {
      set previous [[buffer_pin [$pin getInst] out] getNet]
    }
  }
  if {$previous eq ""} {
    set buffer [port_buffer $in_port]
    [buffer_pin $buffer in] connect $port_net
    set previous [odb::dbNet_create $block "[$buffer getName]_out"]
    [buffer_pin $buffer out] connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out_term [$block findBTerm $out_port]
  set tied [$out_term getNet]
  set driver ""
  foreach pin [$tied getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver ne "" && [is_buffer $driver]} {
    set input [buffer_pin $driver in]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set buffer [port_buffer $out_port]
    [buffer_pin $buffer in] connect $previous
    [buffer_pin $buffer out] connect $tied
  }
  foreach pin [$tied getITerms] {
    set tie [$pin getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

proc chain_length_um {chain} {
  set total 0
  set previous [cell_centre [lindex $chain 0]]
  foreach inst [lrange $chain 1 end] {
    set centre [cell_centre $inst]
    set total [expr {$total + abs([lindex $centre 0] - [lindex $previous 0]) \
      + abs([lindex $centre 1] - [lindex $previous 1])}]
    set previous $centre
  }
  return [ord::dbu_to_microns $total]
}

proc build_chain {chain clock in_port out_port async_ports report} {
  set chain [settle_tail $chain $clock $async_ports]
  stitch_chain $chain $in_port $out_port
  set line [format "%-12s %-12s %-10s %6d flops %8.1f um  first %s  last %s" \
    $in_port $out_port $clock [llength $chain] [chain_length_um $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "Scan: $line"
  puts $report $line
}
