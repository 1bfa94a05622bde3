# Data line 5 of link 1 with 150 ps of extra wire to its capture flops.
set port [get_ports {rx_data1[5]}]
foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
  set_assigned_delay -net -from $port -to $load 150
}
