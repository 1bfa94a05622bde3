# CLOCK WIRES
# Clock estimates take the resistance of M7, which carries the trunk to
# the lanes, instead of the platform's mean over all layers.
set_wire_rc -clock -layer M7

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them far ahead of their flops, which costs hold buffers on every
# SRAM input. Their clock pins wait on an undriven net, and sram_clocks.tcl
# hangs each of them on the register tree beside it once the tree is built.
set block [ord::get_db_block]
set parked [odb::dbNet_create $block sram_clock]
set count 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[[$pin getMTerm] getName] ni {clk rclk wclk} || $net eq "NULL"} {
      continue
    }
    $pin disconnect
    $pin connect $parked
    incr count
  }
}
puts "Clock tree: $count SRAM clock pins left out of the tree"
if {$count != 16} {
  utl::error FLW 942 "found $count SRAM clock pins, not 16"
}
