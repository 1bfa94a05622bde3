set top $env(CHECK_TOP)
set out $env(CHECK_OUT)
file mkdir $out

foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# NETLIST WALK
# Loads of a driver across the hierarchy: leaf inputs and the top's outputs.
proc loads_of {driver} {
  set loads {}
  set iterator [[get_nets -of_objects $driver] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "output"} {
        lappend loads $pin
      }
    } elseif {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

# The next element of a chain is the one scan input or scan output port
# that the driver reaches through buffers and inverters. Repair may have
# put either kind on the scan path, and each inverter flips the data.
proc next_stage {driver} {
  set found {}
  set queue [list [list $driver 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] from parity
    set queue [lrange $queue 1 end]
    foreach load [loads_of $from] {
      if {[$load is_top_level_port]} {
        if {[string match scan_out* [get_full_name $load]]} {
          lappend found [list $load $parity]
        }
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match */SI [get_full_name $load]] && [regexp {^SDF[HL]} $master]} {
        lappend found [list $load $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [list $output $flip]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $driver] reaches [llength $found] scan inputs or outputs, not one"
  }
  return [lindex $found 0]
}

# SHIFT LATENCY
# Time runs in half periods, rising edges even and falling edges odd. Bit k
# is applied after the launching edge of cycle k, which is the edge of the
# chain's first flop as the constraints launch the scan input, and each flop
# takes it at the next edge of its own kind. The output is read after a
# rising edge. For falling-edge flops followed by rising-edge ones, as the
# chains are stitched, this is exactly the chain's length.
proc shift_cycles {edges} {
  set time [expr {[lindex $edges 0] eq "fall" ? 1 : 0}]
  foreach edge $edges {
    set parity [expr {$edge eq "fall"}]
    incr time
    if {$time % 2 != $parity} {
      incr time
    }
  }
  return [expr {($time + 1) / 2}]
}

# CLOCK OF A CHAIN
# The port or pin that reaches a flop's clock pin through the buffers,
# inverters and clock gates of its tree, and the block that holds the flop.
proc clock_root {pin} {
  while 1 {
    set driver ""
    set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_top_level_port]} {
        if {[get_property $other direction] eq "input"} {
          set driver $other
        }
      } elseif {[$other is_leaf] && [get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    $iterator finish
    if {$driver eq ""} {
      return [get_full_name $pin]
    }
    if {[$driver is_top_level_port]} {
      return [get_full_name $driver]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match ICG* $master]} {
      set pin [get_pins [get_full_name $cell]/CLK]
    } else {
      return [get_full_name $driver]
    }
  }
}

proc block_of {cell} {
  set parent [$cell parent]
  if {$parent eq [sta::top_instance]} {
    return ""
  }
  return [get_full_name $parent]
}

# A case of tests/cases may spoil the netlist here.
if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}

set count [llength [get_ports scan_in*]]
set rows {}
for {set bit 0} {$bit < $count} {incr bit} {
  set port "scan_in\[$bit\]"
  set driver [get_ports $port]
  set edges {}
  set inversions 0
  set first ""
  while 1 {
    lassign [next_stage $driver] stage parity
    incr inversions $parity
    if {[$stage is_top_level_port]} {
      set output [get_full_name $stage]
      break
    }
    set cell [get_cells -of_objects $stage]
    if {$first eq ""} {
      set first [get_full_name $cell]
      set first_cell $cell
    }
    # The flop's own output is QN, so every stage inverts too.
    incr inversions
    lappend edges [expr {[string match SDFL* [get_property $cell ref_name]] ? "fall" : "rise"}]
    set driver [get_pins [get_full_name $cell]/QN]
    if {[llength $edges] > 100000} {
      error "$port: the chain closes on itself"
    }
  }
  if {![llength $edges]} {
    error "$port reaches $output with no flop between"
  }
  if {$output ne "scan_out\[$bit\]"} {
    error "$port ends on $output"
  }
  set falling [llength [lsearch -all $edges fall]]
  set clock [clock_root [get_pins $first/CLK]]
  set block [block_of $first_cell]
  if {$block ne ""} {
    set clock "$block $clock"
  }
  lappend rows [list $port $output [llength $edges] $falling [lindex $edges 0] \
    [expr {$inversions % 2}] [shift_cycles $edges] $first $clock]
}

# CHAIN BALANCE
# The chains of one clock in one block take the mean of their lengths as
# target, and each must end within CHECK_SCAN_TOLERANCE flops of it.
set tolerance $env(CHECK_SCAN_TOLERANCE)
set lengths [dict create]
foreach row $rows {
  dict lappend lengths [lindex $row 8] [lindex $row 2]
}
set table [format "%-12s %-24s %7s %8s %8s" chain clock length target off]
set outside {}
set index 0
foreach row $rows {
  lassign $row port output length
  set clock [lindex $row 8]
  set group [dict get $lengths $clock]
  set target [expr {double([tcl::mathop::+ {*}$group]) / [llength $group]}]
  set off [expr {$length - $target}]
  append table \n [format "%-12s %-24s %7d %8.1f %+8.1f" $port $clock $length $target $off]
  if {[llength $group] > 1 && abs($off) > $tolerance} {
    lappend outside [format "%s has %d flops against the %s mean of %.1f" $port $length $clock $target]
  }
  lset rows $index end+1 [format %.1f $target]
  incr index
}
set handle [open $out/balance.txt w]
puts $handle $table
close $handle
puts $table

set handle [open $out/chains.tsv w]
puts $handle [join {input output length falling launch invert cycles first clock target} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

# Parameters of the testbench, one entry for each scan input bit.
set handle [open $out/chains.svh w]
puts $handle "localparam int CHAINS = $count;"
puts $handle "localparam int LONGEST = [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 6 }]];"
foreach {name column} {CYCLES 6 INVERT 5} {
  puts $handle "localparam int $name \[CHAINS\] = '{[join [lmap row $rows { lindex $row $column }] {, }]};"
}
set values [lmap row $rows { expr {[lindex $row 4] eq "fall"} }]
puts $handle "localparam int FALLING_LAUNCH \[CHAINS\] = '{[join $values {, }]};"
close $handle
puts "chains: $count written to $out"
if {[llength $outside]} {
  error "chains more than $tolerance flops from the mean of their clock: [join $outside {, }]"
}
