set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Snaps x to the site and y to the row, so rows beside a macro end cleanly.
proc place_fixed {inst x y orient} {
  set site_x [expr {round($x / 0.054) * 0.054}]
  set site_y [expr {round($y / 0.27) * 0.27}]
  $inst setOrient $orient
  $inst setLocation [um $site_x] [um $site_y]
  $inst setPlacementStatus FIRM
}

# SRAM pins lie on M4 at the macro's left edge, so each SRAM goes where
# its pins fall on the M4 tracks, which place_macro finds.
proc place_on_tracks {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]
}

# LANES
# Four copies in a row along the south edge, lane k k-th from the west, with
# channels of 8 to 9 um between them. Lane origins fall on a multiple of
# 0.432 um, where the site and M5 track grids meet, so the lane's pins lie
# on the top's tracks.
set lane_master [[ord::get_db] findMaster tsb_lane]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_channel 8.0
set lane_pitch [expr {ceil(($lane_width + $lane_channel) / 0.432) * 0.432}]
set lane_channel [expr {$lane_pitch - $lane_width}]
set lane_row [expr {4 * $lane_width + 3 * $lane_channel}]
set lane_x0 [expr {round(($die_width - $lane_row) / 2.0 / 0.432) * 0.432}]
for {set k 0} {$k < 4} {incr k} {
  set lane [$block findInst u_lane$k]
  if {$lane eq "NULL"} {
    utl::error FLW 921 "no lane instance u_lane$k"
  }
  place_fixed $lane [expr {$lane_x0 + $k * $lane_pitch}] 0.0 R0
}

# PRE-TRIGGER SRAMS
# One row above the reorder strip. Slice s holds macros s and s+3 of both
# banks as two pairs, each pair facing across an 8 um channel that holds the
# slice's scatter and gather flops and the hold buffers of its inputs. The
# kit puts every pin on the left edge, so the west macro of a pair is
# mirrored (MY).
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pin_channel 8.0
set pair_gap 2.16
set reorder_strip 10.8
set sram_y [expr {$lane_height + $reorder_strip}]

set srams {}
foreach inst [instances_of fakeram_256x64] {
  if {![regexp {g_bank\\?\[(\d)\\?\]\.g_macro\\?\[(\d)\\?\]} [$inst getName] -> bank macro]} {
    utl::error FLW 922 "cannot tell bank and macro of [$inst getName]"
  }
  dict set srams $bank,$macro $inst
}
if {[dict size $srams] != 12} {
  utl::error FLW 923 "found [dict size $srams] pre-trigger SRAMs, not 12"
}

set regfile_master [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [ord::dbu_to_microns [$regfile_master getWidth]]
set sram_row [expr {6 * (2 * $sram_width + $pin_channel) + 2 * $regfile_width \
  + $pin_channel + 6 * $pair_gap}]
set x [expr {($die_width - $sram_row) / 2.0}]
set slice_spans {}
for {set slice 0} {$slice < 3} {incr slice} {
  set slice_start $x
  foreach bank {0 1} {
    place_on_tracks [dict get $srams $bank,$slice] $x $sram_y MY
    set x [expr {$x + $sram_width + $pin_channel}]
    place_on_tracks [dict get $srams $bank,[expr {$slice + 3}]] $x $sram_y R0
    set x [expr {$x + $sram_width + $pair_gap}]
  }
  lappend slice_spans [list $slice_start [expr {$x - $pair_gap}]]
}

# RECORD QUEUE SRAMS
# The two-port pair closes the row at the east end, under the record ports.
# The low half of each record sits west, under the low bits of rec_data.
set regfiles {}
foreach half {low high} {
  foreach inst [instances_of fakeregfile_64x64] {
    if {[string match "*_$half.*" [$inst getName]]} {
      lappend regfiles $inst
    }
  }
}
if {[llength $regfiles] != 2} {
  utl::error FLW 924 "found [llength $regfiles] record SRAMs, not a low and a high half"
}
set record_start $x
place_on_tracks [lindex $regfiles 0] $x $sram_y MY
set x [expr {$x + $regfile_width + $pin_channel}]
place_on_tracks [lindex $regfiles 1] $x $sram_y R0

# KEEP-OUTS
# Cells stay 1 um clear of each SRAM's back and ends, where the rows end
# anyway. The pin side stays open for the channel's flops and hold buffers.
foreach inst [concat [dict values $srams] $regfiles] {
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  keep_out $x1 [expr {$y1 - 1.0}] $x2 $y1
  keep_out $x1 $y2 $x2 [expr {$y2 + 1.0}]
  if {[$inst getOrient] eq "MY"} {
    keep_out [expr {$x1 - 1.0}] $y1 $x1 $y2
  } else {
    keep_out $x2 $y1 [expr {$x2 + 1.0}] $y2
  }
}

# PINS
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_edge_pin {name edge position layer} {
  set die [[ord::get_db_block] getDieArea]
  set die_width  [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    north { set location [list $position $die_height] ; set size [list $width 0.384] }
    south { set location [list $position 0.0] ; set size [list $width 0.384] }
    west  { set location [list 0.0 $position] ; set size [list 0.384 $width] }
    east  { set location [list $die_width $position] ; set size [list 0.384 $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

proc spread_pins {names edge from to layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $pitch}] $layer
    incr index
  }
}

# Link pins sit on M7 right above the lane's own pin on the die edge. The
# data, frame and reset ports each keep their port buffer, which stands in
# the nearest channel or margin at the south edge, with its wires on M6
# over the lane's edge. The clock port gets a buffer of the same cell
# beside them after global placement (link_clocks.tcl), so that it carries
# the lines' detour. A port that only abutted the lane's pin would have no
# wire for extraction to find, and sign-off wants a buffer at every
# switching port.
for {set k 0} {$k < 4} {incr k} {
  set lane [$block findInst u_lane$k]
  foreach pin [$lane getITerms] {
    set lane_pin [[$pin getMTerm] getName]
    if {![string match rx_* $lane_pin]} {
      continue
    }
    set net [$pin getNet]
    foreach port [$net getBTerms] {
      set box [$pin getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_edge_pin [$port getName] south $x M7
    }
  }
}

# Command pins at the west end, the sample stream above its slices, the
# trigger with clock and reset at the centre, records at the east end.
set centre [expr {$die_width / 2.0}]
set centre_pins [list smp_trig core_rst_n trig_out core_clk]
set centre_span 2.0
set command [concat [port_bits cmd_data*] cmd_valid cmd_ready]
set command_end [expr {[lindex $slice_spans 0 0] + 14.0}]
spread_pins $command north 1.0 $command_end M5
for {set slice 0} {$slice < 3} {incr slice} {
  lassign [lindex $slice_spans $slice] from to
  if {$slice == 0} {
    set from $command_end
  }
  set names {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
    lappend names "smp_data\[$bit\]"
  }
  if {$from < $centre && $to > $centre} {
    set split [expr {round(($centre - $centre_span - $from) / ($to - $from) * 64)}]
    spread_pins [lrange $names 0 [expr {$split - 1}]] north $from [expr {$centre - $centre_span}] M5
    spread_pins [lrange $names $split end] north [expr {$centre + $centre_span}] $to M5
  } else {
    spread_pins $names north $from $to M5
  }
}
spread_pins $centre_pins north [expr {$centre - $centre_span}] [expr {$centre + $centre_span}] M5
spread_pins [concat [port_bits rec_data*] rec_valid rec_ready] north \
  [expr {$record_start - 4.0}] [expr {$die_width - 1.0}] M5

# Scan pins face the lanes that they serve: lanes 0 and 1 and top chains 20
# and 21 to the west, the rest to the east.
set west {scan_en}
set east {}
for {set chain 0} {$chain < 24} {incr chain} {
  set side [expr {$chain < 10 || $chain == 20 || $chain == 21 ? "west" : "east"}]
  lappend $side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $west west [expr {$lane_height + 2.0}] [expr {$die_height - 2.0}] M4
spread_pins $east east [expr {$lane_height + 2.0}] [expr {$die_height - 2.0}] M4

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 925 "port [$bterm getName] has no place on the edge"
  }
}
