# Sixty flops of the lane's chain 1 stitched into chain 2 after its 100th
# flop, as a hand edit of the stitch could leave them.
proc chain_flops {port} {
  set flops {}
  set driver [get_ports $port]
  while 1 {
    set stage [lindex [next_stage $driver] 0]
    if {[$stage is_top_level_port]} {
      return $flops
    }
    set cell [get_cells -of_objects $stage]
    lappend flops [get_full_name $cell]
    set driver [get_pins [get_full_name $cell]/QN]
  }
}

proc scan_pin {flop} {
  return [get_pins $flop/SI]
}

set donor [chain_flops {scan_in[1]}]
set taker [chain_flops {scan_in[2]}]
set head [scan_pin [lindex $donor 200]]
set resume [scan_pin [lindex $donor 260]]
set after [scan_pin [lindex $taker 100]]
set head_net [get_nets -of_objects $head]
set tail_net [get_nets -of_objects $resume]
set taker_net [get_nets -of_objects $after]

disconnect_pin $head_net $head
disconnect_pin $tail_net $resume
disconnect_pin $taker_net $after
connect_pin $head_net $resume
connect_pin $taker_net $head
connect_pin $tail_net $after
