read_db $env(AREA_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CELLS
# Fill and decap cells are left out of the counts, taps and macros out of
# the cell area. Utilization is cells, taps and the level's own SRAMs over
# the core, with the lanes left out at the top.
set counts {cells 0 flops 0 clock_buffers 0 hold_buffers 0 taps 0 LVT 0 RVT 0 SLVT 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[$master isBlock]} {
    if {$name eq "tsb_lane"} {
      set lane_area [expr {$lane_area + [um2 $master]}]
    } else {
      set macro_area [expr {$macro_area + [um2 $master]}]
    }
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + [um2 $master]}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match clkbuf* [$inst getName]] || [string match capture_buffer* [$inst getName]]} {
    dict incr counts clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $lane_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "%-22s %10s" item value]
puts [format "%-22s %10d" "placed cells" [dict get $counts cells]]
puts [format "%-22s %10d" "flops" [dict get $counts flops]]
puts [format "%-22s %10d" "clock buffers" [dict get $counts clock_buffers]]
puts [format "%-22s %10d" "hold buffers" [dict get $counts hold_buffers]]
puts [format "%-22s %10d" "taps" [dict get $counts taps]]
foreach flavour {LVT RVT SLVT} {
  puts [format "%-22s %9.1f%%" "$flavour share" [expr {100.0 * [dict get $counts $flavour] / [dict get $counts cells]}]]
}
puts [format "%-22s %10.1f" "cell area um2" $cell_area]
puts [format "%-22s %10.1f" "macro area um2" $macro_area]
puts [format "%-22s %10.1f" "core area um2" $core_area]
puts [format "%-22s %9.1f%%" "utilization" $utilization]
