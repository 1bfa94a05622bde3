# The worst setup path of the flat design with one cell 300 ps slower, as a
# driver left far too small would make it.
set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set points [get_property $path points]
foreach point $points {
  set pin [get_property $point pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact [lmap point $points { get_full_name [get_property $point pin] }] [get_full_name $input]] >= 0} {
      set_assigned_delay -cell -from $input -to $pin 300
      puts "slowed [get_full_name $input] to [get_full_name $pin]"
      return
    }
  }
}
error "no cell arc on the worst setup path"
