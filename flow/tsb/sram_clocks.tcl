# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest core_clk flop, so
# that the macro is clocked with the flops that feed and read it. A leaf
# takes one SRAM pin at most, since each pin loads it as much as some forty
# flops. The leaf's driver is raised to BUFx16f for that load: with the
# tree's BUFx8 the leaf's flops saw 78 ps of clock slew at SS, against the
# 80 ps limit.
set block [ord::get_db_block]
set parked [$block findNet sram_clock]
set leaf_driver [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
    lappend flops [list {*}[centre [$inst getBBox]] [[$inst findITerm CLK] getNet]]
  }
}

set taken {}
foreach pin [$parked getITerms] {
  lassign [centre [$pin getBBox]] x y
  set ranked {}
  foreach flop $flops {
    lassign $flop flop_x flop_y net
    lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $net]
  }
  set leaf ""
  foreach item [lsort -integer -index 0 $ranked] {
    set net [lindex $item 1]
    if {$net ni $taken} {
      set leaf $net
      break
    }
  }
  lappend taken $leaf
  $pin disconnect
  $pin connect $leaf
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
      if {[[$buffer getMaster] getWidth] < [$leaf_driver getWidth]} {
        $buffer swapMaster $leaf_driver
      }
    }
  }
  puts [format "SRAM clock: %s/%s on %s, %.1f um from its nearest flop" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$leaf getName] [ord::dbu_to_microns [lindex [lsort -integer -index 0 $ranked] 0 0]]]
}
odb::dbNet_destroy $parked
