set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set out $env(CHECK_OUT)
file mkdir $out

proc table {name header rows} {
  set handle [open [file join $::out $name] w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.2f $value]
}

source [file join [file dirname [info script]] flat_design.tcl]

# PARASITICS
# Tie cells and SRAM outputs without loads carry no parasitics. Any other
# driver without them means a SPEF was not read where it belongs.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing [list $name [llength $loads]]
  }
}
table unannotated.tsv {driver loads} $missing

# CLOCK ARRIVAL
# Latency of the active edge at every register and SRAM clock pin, early
# and late, with the SDC's derates. Clock gates are no sinks. Every clock is
# made with a 50 % duty cycle, so the falling edge is at half the period.
proc group_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

proc clock_arrivals {clocks} {
  set rows {}
  foreach clock $clocks {
    set name [get_full_name $clock]
    set half [expr {[get_property $clock period] / 2.0}]
    foreach {edge option shift} [list rise -rise_clock 0.0 fall -fall_clock $half] {
      foreach pin [all_registers $option $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
          continue
        }
        set early [expr {[get_property $pin arrival_min_$edge] - $shift}]
        set late [expr {[get_property $pin arrival_max_$edge] - $shift}]
        lappend rows [list $name [get_full_name $cell] $edge [get_full_name $pin] $early $late]
      }
    }
  }
  return $rows
}

proc latency_of {arrivals} {
  set latency {}
  foreach row $arrivals {
    lassign $row clock cell edge pin early late
    dict set latency $cell [list $edge $early $late]
  }
  return $latency
}

# CAPTURE
# Each data and frame line of a link ends on one rising-edge and one
# falling-edge capture flop. The data arrival at the flop shows the lines'
# own driving cells.
proc capture_rows {latency} {
  set rows {}
  foreach port [get_ports {rx_data* rx_frame*}] {
    set port_name [get_full_name $port]
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects $end]
      set cell_name [get_full_name $cell]
      if {![dict exists $latency $cell_name]} {
        error "$port_name ends on $cell_name, which is no register"
      }
      lassign [dict get $latency $cell_name] edge early late
      set data_early [expr {min([get_property $end arrival_min_rise], [get_property $end arrival_min_fall])}]
      set data_late [expr {max([get_property $end arrival_max_rise], [get_property $end arrival_max_fall])}]
      lappend rows [list $port_name [group_of $cell_name] $edge $cell_name \
        [number [get_property $end slack_max]] [number [get_property $end slack_min]] \
        [number $early] [number $late] [number $data_early] [number $data_late]]
    }
  }
  table capture.tsv {port lane edge flop setup hold early late data_early data_late} $rows
}

# A capture case times its capture flops and nothing else.
if {$drive_case ne ""} {
  capture_rows [latency_of [clock_arrivals [get_clocks rx_clk*]]]
  puts "flat timing: capture without the driving cells of $drive_case at $corner written to $out"
  exit
}

# SLACK
set rows {}
set worst {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set failing [llength $paths]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $check path is timed"
  }
  set wns [get_property [lindex $paths 0] slack]
  lappend rows [list $check [number $wns] [number $tns] $failing]
  foreach path $paths {
    lappend worst [list $check [number [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
table slack.tsv {check wns tns failing} $rows
table worst.tsv {check slack start end} $worst

# CLOCK NETWORK
source [file join [file dirname [info script]] clock_network.tcl]
lassign [clock_network] tree_pins gated

set rows {}
foreach pin $tree_pins {
  lappend rows [list [get_full_name $pin] [number [get_property $pin slew_max]]]
}
table slews.tsv {pin slew} $rows

# CLOCK SINKS
set arrivals [clock_arrivals [all_clocks]]
set latency [latency_of $arrivals]
set rows {}
foreach row $arrivals {
  lassign $row name cell edge pin_name early late
  lappend rows [list $name [group_of $pin_name] $edge $pin_name [number $early] [number $late]]
}

# The lane's clock pins are read at the first cells inside the lane, which
# take the top's wire and the lane's own up to them.
foreach lane $lanes {
  foreach port {core_clk rx_clk} {
    set net [get_nets -quiet $lane/$port]
    if {$net eq ""} {
      error "no net $lane/$port"
    }
    set clock [get_full_name [lindex [get_property [get_pins $lane/$port] clocks] 0]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[$pin is_hierarchical]} {
        continue
      }
      lappend rows [list $clock $lane/pin rise [get_full_name $pin] \
        [number [get_property $pin arrival_min_rise]] [number [get_property $pin arrival_max_rise]]]
    }
  }
}
table sinks.tsv {clock group edge pin early late} $rows

# LANE INPUTS
# The earliest arrival at each lane's core-side inputs, read at the first
# cells inside the lane, against the mean early core_clk arrival at the
# registers. The lane's hold credit counts from that mean.
set total 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_min_rise]}]
  incr count
}
set mean [expr {$total / $count}]
set rows {}
foreach lane $lanes {
  foreach net [get_nets "$lane/core_rst_n $lane/cfg_valid $lane/cfg_write $lane/cfg_addr* $lane/cfg_wdata*"] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[$pin is_hierarchical]} {
        continue
      }
      # A net held by case analysis, such as the core reset in shift mode,
      # has no arrival.
      set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      if {[number $early] eq ""} {
        continue
      }
      lappend rows [list $lane [get_full_name $net] [get_full_name $pin] [number $early] [number $mean]]
    }
  }
}
table lane_inputs.tsv {lane net pin early mean} $rows

if {$mode eq "func"} {
  capture_rows $latency

  # GRAY POINTERS
  # Arrival at the first synchronizer stage counts from the launching edge,
  # so it holds the launch clock's latency too.
  set rows {}
  foreach lane $lanes {
    foreach {pointer pattern} {write g_write_sync read g_read_sync} {
      foreach cell [get_cells -quiet $lane/u_elastic.$pattern*.u_sync.meta*] {
        set data [get_pins [get_full_name $cell]/D]
        set starts [get_fanin -to $data -startpoints_only -flat]
        if {[llength $starts] != 1} {
          error "[get_full_name $data] has [llength $starts] start points"
        }
        set launch [get_full_name [lindex [get_property $starts clocks] 0]]
        set early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
        set late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
        lappend rows [list $lane $pointer [get_full_name $cell] $launch \
          [get_full_name [get_cells -of_objects $starts]] [number $early] [number $late]]
      }
    }
  }
  table gray.tsv {lane pointer stage launch start early late} $rows

  # HALF-CYCLE PATHS
  # From the falling-edge capture flops into the rest of the rx domain.
  set rows {}
  foreach lane $lanes {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_cells $lane/u_capture.fall*] -path_delay $delay \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "$lane: no $check path from the falling-edge capture flops"
      }
      set path [lindex $paths 0]
      lappend rows [list $lane $check [number [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  table half_cycle.tsv {lane check slack start end} $rows

}

if {$mode eq "shift"} {
  # SHIFT PATHS
  # Every scan input pin and scan output port, with whether its register
  # sits behind a clock gate. The spare flops are on no chain, and their
  # tied scan inputs carry no path.
  set rows {}
  foreach pin [get_pins -hierarchical */SI] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_*_flop [lindex [split $cell /] end]]} {
      continue
    }
    lappend rows [list [get_full_name $pin] [dict exists $gated $cell] \
      [number [get_property $pin slack_max]] [number [get_property $pin slack_min]]]
  }
  foreach port [get_ports scan_out*] {
    lappend rows [list [get_full_name $port] 0 \
      [number [get_property $port slack_max]] [number [get_property $port slack_min]]]
  }
  table shift.tsv {pin gated setup hold} $rows

  # LINK CHAIN INPUTS
  # Each lane's first chain holds its rx_clk flops, and its input is timed
  # from the lane's clock pin, behind the top's link clock buffer.
  set rows {}
  foreach bit {0 5 10 15} {
    set port [get_ports "scan_in\[$bit\]"]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no $check path from scan_in\[$bit\]"
      }
      set path [lindex $paths 0]
      lappend rows [list "scan_in\[$bit\]" $check [number [get_property $path slack]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  table link_chains.tsv {port check slack end} $rows
}

puts "flat timing: $mode $corner written to $out"
