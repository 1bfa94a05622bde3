# The link ports abut their lane's own pins, and the lane buffers each of
# them inside, so the buffers that the flow put on these ports only delay
# the capture window. They go again here.
set buffers {}
foreach port [get_ports {rx_data* rx_frame* rx_rst_n*}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input"
        && [string match BUF* [get_property $cell ref_name]]} {
      lappend buffers [get_name $cell]
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
puts "Link ports: [llength $buffers] port buffers removed"
