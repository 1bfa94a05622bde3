foreach lef $env(WHEN_LEFS) {
  read_lef $lef
}
read_lef $env(WHEN_CASES)/when_arcs.lef
foreach lib $env(WHEN_LIBS) {
  read_liberty $lib
}
read_liberty $env(WHEN_LIB)
read_verilog $env(WHEN_CASES)/when_arcs.v
link_design when_arcs

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports {q_mode q_shared q_default}]

proc arrival {side port} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  if {![llength $ends]} {
    return -
  }
  format %.0f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

proc check_slack {side} {
  set ends [find_timing_paths -to [get_pins u_block/d] -path_delay $side]
  if {![llength $ends]} {
    return -
  }
  format %.0f [get_property [lindex $ends 0] slack]
}

# EXPECTED FIGURES
# q_mode has an arc set for each value of se and q_shared one without a
# condition. q_default has one without a condition beside one under se, and
# the timer must drop the first while se is high. The data pin d has setup
# and hold under !se and a setup of its own under se. Outputs give their
# arrival, d its slack.
set expected {
  0 {q_mode/max 100 q_mode/min 90 q_shared/max 200 q_shared/min 200
     q_default/max 111 q_default/min 111 d/setup 950 d/hold -20}
  1 {q_mode/max 300 q_mode/min 300 q_shared/max 200 q_shared/min 200
     q_default/max 333 q_default/min 333 d/setup 500 d/hold -}
}

set failed 0
foreach {value figures} $expected {
  set_case_analysis $value [get_ports se]
  report_disabled_edges
  foreach {figure want} $figures {
    lassign [split $figure /] name side
    if {$name eq "d"} {
      set seen [check_slack [expr {$side eq "setup" ? "max" : "min"}]]
    } else {
      set seen [arrival $side $name]
    }
    set verdict [expr {$seen eq $want ? "ok" : "WRONG"}]
    if {$seen ne $want} {
      incr failed
    }
    puts [format "se=%s %-14s expected %5s seen %5s %s" $value $figure $want $seen $verdict]
  }
}

if {$failed} {
  puts "WHEN ARCS FAIL: $failed figures differ"
  exit 1
}
puts "WHEN ARCS PASS"
