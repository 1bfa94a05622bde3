# Every link line 15 ps earlier against its clock, as a link clock reaching
# its lane 15 ps late would leave it. The input delays are moved because an
# assigned delay on the clock port's wire barely moves the capture edge
# behind the port's driving cell. From a balanced capture near 65 ps of
# setup and hold window slack, setup rises to about 80 ps and hold falls to
# about 50 ps: 30 ps apart, which fails the 20 ps balance, while hold
# without the line cells stays near 44 ps, above the 25 ps floor.
set early 15
foreach clock [get_clocks rx_clk*] {
  set link [string range [get_name $clock] 6 end]
  set lines [get_ports [list rx_data$link* rx_frame$link]]
  set_input_delay -clock $clock -max [expr {$capture_max - $early}] $lines
  set_input_delay -clock $clock -min [expr {$capture_min - $early}] $lines
  set_input_delay -clock $clock -clock_fall -max [expr {$capture_max - $early}] -add_delay $lines
  set_input_delay -clock $clock -clock_fall -min [expr {$capture_min - $early}] -add_delay $lines
}
