# Lane 2's core clock pin reached 60 ps late, as a detour of the top's last
# clock wire would leave it.
set inside [get_pins -of_objects [get_nets u_lane2/core_clk] -filter "direction == input"]
set outside [get_pins -of_objects [get_nets -of_objects [get_pins u_lane2/core_clk]] -filter "direction == output"]
set_assigned_delay -net -from $outside -to $inside 60
