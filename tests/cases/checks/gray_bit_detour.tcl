# Bit 2 of lane 3's write pointer reaches its synchronizer 450 ps late.
set stage [get_pins u_lane3/u_elastic.g_write_sync[2].u_sync.meta*/D]
set driver [get_pins -of_objects [get_nets -of_objects $stage] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $stage 450
