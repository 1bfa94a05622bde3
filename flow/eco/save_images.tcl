foreach lef $env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $env(IMAGE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]

# MARKED CELLS
set names {}
set file [open $env(IMAGE_NEW_CELLS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend names [lindex [split $line] 0]
  }
}
close $file
if {[llength $names] == 0} {
  error "$env(IMAGE_NEW_CELLS) lists no cells"
}

# Every name is looked up before any picture is drawn, so that one run
# reports all of the names missing from the DEF.
set missing {}
set xmin Inf
set ymin Inf
set xmax -Inf
set ymax -Inf
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
}
if {[llength $missing] > 0} {
  error "[llength $missing] of [llength $names] cells are not in $env(IMAGE_DEF): [join [lrange $missing 0 9] {, }]"
}
puts "Cells found: [llength $names]"

# region in microns
set margin [expr {$env(IMAGE_MARGIN_UM) * $units}]
set region [list \
  [expr {max($xmin - $margin, [$die xMin]) / double($units)}] \
  [expr {max($ymin - $margin, [$die yMin]) / double($units)}] \
  [expr {min($xmax + $margin, [$die xMax]) / double($units)}] \
  [expr {min($ymax + $margin, [$die yMax]) / double($units)}]]
puts "Region (um): $region"

# full die with room for the pins
lassign $die_um die_xmin die_ymin die_xmax die_ymax
set pad [expr {0.025 * max($die_xmax - $die_xmin, $die_ymax - $die_ymin)}]
set full [list [expr {$die_xmin - $pad}] [expr {$die_ymin - $pad}] \
  [expr {$die_xmax + $pad}] [expr {$die_ymax + $pad}]]

# scale bar
proc add_scale_bar {xmin ymin xmax ymax color} {
  set target [expr {0.1 * ($xmax - $xmin)}]
  set power [expr {10 ** floor(log10($target))}]
  set length $power
  foreach step {2 5} {
    if {$step * $power <= $target} {
      set length [expr {$step * $power}]
    }
  }
  set x0 [expr {$xmin + 0.02 * ($xmax - $xmin)}]
  set x1 [expr {$x0 + $length}]
  set y [expr {$ymin + 0.04 * ($ymax - $ymin)}]
  gui::set_display_controls "Rulers" color $color
  gui::add_ruler $x0 $y $x1 $y "" "" 0
  add_label -position [list [expr {$x1 + 0.05 * $length}] $y] -anchor "left center" \
    -color $color -size 20 "[format %g $length] \u00b5m"
}

# PICTURES
# Highlights exist only while a GUI runs (select returns 0 in batch mode),
# so the pictures are drawn in a GUI session opened from this script.  Each
# picture also gets a copy that shows nothing but the highlight, from which
# the marks are painted over the picture afterwards.
set work $env(IMAGE_WORK_DIR)
set marked 0
gui::show {
  # The select name is a glob, and a bus bit has to stay escaped as the
  # DEF spells it (slip\[16\]).
  foreach name $names {
    incr marked [select -type Inst -name $name -highlight 4]
  }
  gui::clear_selections

  # full die
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  add_scale_bar {*}$die_um black
  save_image -area $full -resolution $env(IMAGE_RESOLUTION) $work/full.png
  gui::clear_rulers
  gui::clear_labels

  # region
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  add_scale_bar {*}$region white
  save_image -area $region -resolution $env(IMAGE_REGION_RESOLUTION) $work/region.png

  # marks only
  gui::set_display_controls "*" visible false
  save_image -area $full -resolution $env(IMAGE_RESOLUTION) $work/full_marks.png
  save_image -area $region -resolution $env(IMAGE_REGION_RESOLUTION) $work/region_marks.png
} false

if {$marked != [llength $names]} {
  error "$marked of [llength $names] cells were marked"
}
puts "Cells marked: $marked"
