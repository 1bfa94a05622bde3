# CLOCK WIRES
# Clock estimates take the resistance of M5, which carries the trunks,
# instead of the platform's mean over all layers.
set_wire_rc -clock -layer M5

# CAPTURE FLOPS
# The 50 capture flops are left out of the rx_clk tree. Their clock pins
# wait on an undriven net, and capture_clock.tcl hangs them on a short
# branch of their own once the tree is built, so that their clock stays
# close to the arrival of the data lines from the pins.
set block [ord::get_db_block]
set pin_net [[$block findBTerm rx_clk] getNet]
set parked [odb::dbNet_create $block capture_clock]
set count 0
foreach pin [$pin_net getITerms] {
  set flop [$pin getInst]
  if {[$flop getPlacementStatus] ne "FIRM" || ![string match SDF* [[$flop getMaster] getName]]} {
    continue
  }
  $pin disconnect
  $pin connect $parked
  incr count
}
puts "Clock tree: $count capture flops left out of the rx_clk tree"
if {$count != 50} {
  utl::error FLW 941 "found $count capture flops on rx_clk, not 50"
}
