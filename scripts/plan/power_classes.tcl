# POWER BY CELL CLASS
# Sums a sign-off power table (power/instances.tsv: W per instance) over the
# classes of scripts/reports/cell_breakdown.tcl, whose own rules and hold
# buffer endpoints are read from that file and run here, so both stay alike.
# Run in the layout tool, which reads the flow's databases:
#   POWER_SIGNOFF   the level's sign-off folder (power/instances.tsv, report.json)
#   POWER_RESULTS   the flow's results folder with 6_final.odb, and
#                   1_synth.odb and 3_place.odb unless these are given:
#   POWER_SYNTH_DB, POWER_PLACED_DB   (for an ECO'd level, those of its base)
#   POWER_PATCH     optional ECO patch script (eco_registers, eco_cells): the
#                   cells it adds count as cells of synthesis
#   POWER_PARTITION optional sign-off folder of the partition (tsb_lane): its
#                   own total is added once per instance, as the top's table
#                   holds partitions as black boxes of no power
#   POWER_LIMITS    optional sign-off limits file: each macro named in its
#                   [power] macro_mw gets that many mW a copy, as sign-off adds
#   POWER_LEVEL, POWER_OUT   a name, and the table to write
#   POWER_BREAKDOWN optional path of cell_breakdown.tcl
set here [file dirname [file normalize [info script]]]
set rules [expr {[info exists env(POWER_BREAKDOWN)] ? $env(POWER_BREAKDOWN) : "$here/../reports/cell_breakdown.tcl"}]
set results $env(POWER_RESULTS)
foreach {var file} {POWER_SYNTH_DB 1_synth.odb POWER_PLACED_DB 3_place.odb} key {SYNTH PLACED} {
  set env(BREAKDOWN_${key}_DB) [expr {[info exists env($var)] ? $env($var) : "$results/$file"}]
}
set env(BREAKDOWN_DB) $results/6_final.odb
set env(BREAKDOWN_EDITS) ""

# The breakdown up to its table, recording each instance's class.
set text [read [set f [open $rules]]][close $f]
set cut [string first "read_db \$env(BREAKDOWN_DB)" $text]
set stop [string first "# TABLE" $text]
set record "dict incr cells \$class"
if {$cut < 0 || $stop < 0 || [string first $record $text] < 0} { error "cell_breakdown.tcl has changed: anchors not found" }
eval [string range $text 0 $cut-1]
if {[info exists env(POWER_PATCH)] && $env(POWER_PATCH) ne ""} {
  source $env(POWER_PATCH)
  foreach item [concat $eco_registers $eco_cells] {
    dict set synthesized [lindex $item 0] 1
    dict set synthesized [string map {\[ \\[ \] \\]} [lindex $item 0]] 1
  }
}
eval [string map [list $record "$record; dict set ::class_of \[string map {\\\\ {}} \$name\] \$class"] \
  [string range $text $cut $stop-1]]

# Hold buffers by the first pin kind they guard, as the breakdown counts them.
foreach {name found} $reach {
  if {![string match hold* $name]} continue
  foreach kind $endpoint_kinds {
    if {$kind in $found || $kind eq "none"} { dict set class_of [string map {\\ {}} $name] hold_to_$kind; break }
  }
}

# The power table, summed by class: cells, internal, switching, leakage, total (W).
set f [open $env(POWER_SIGNOFF)/power/instances.tsv]
gets $f
set sums {}
set toggling {}
set missing {}
set cell_of {}
while {[gets $f line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![dict exists $class_of $name]} { lappend missing $name; set class missing } else { set class [dict get $class_of $name] }
  set old [expr {[dict exists $sums $class] ? [dict get $sums $class] : {0 0 0 0 0}}]
  dict set sums $class [lmap a $old b [list 1 $internal $switching $leakage $total] { expr {$a + $b} }]
  if {$switching > 0} { dict incr toggling $class }
  lappend cell_of $name $cell
}
close $f
set json [read [set f [open $env(POWER_SIGNOFF)/report.json]]][close $f]
regexp {"power_mw": ([0-9.eE+-]+)} $json -> reported
proc getdef {d key default} { expr {[dict exists $d $key] ? [dict get $d $key] : $default} }
# What sign-off adds to the table: a partition's own total, and macro_mw.
set adders {}
if {[info exists env(POWER_PARTITION)] && $env(POWER_PARTITION) ne ""} {
  set json [read [set f [open $env(POWER_PARTITION)/report.json]]][close $f]
  regexp {"power_mw": ([0-9.eE+-]+)} $json -> mw
  dict set adders partitions $mw
}
if {[info exists env(POWER_LIMITS)] && $env(POWER_LIMITS) ne ""} {
  set toml [read [set f [open $env(POWER_LIMITS)]]][close $f]
  if {[regexp {macro_mw\s*=\s*\{([^\}]*)\}} $toml -> pairs]} {
    foreach pair [split $pairs ,] { dict set adders [string trim [lindex [split $pair =] 0]] [string trim [lindex [split $pair =] 1]] }
  }
}
set added {}
foreach {name cell} $cell_of {
  set class [dict get $class_of $name]
  foreach key [list $cell $class] {
    if {[dict exists $adders $key]} { dict set added $class [expr {[getdef $added $class 0] + [dict get $adders $key]}]; break }
  }
}
set out [open $env(POWER_OUT) w]
puts $out "level\tclass\tinstances\ttoggling\tinternal_mw\tswitching_mw\tleakage_mw\ttable_mw\tadded_mw\ttotal_mw"
set sum 0.0
set table 0.0
foreach class [lsort [dict keys $sums]] {
  lassign [dict get $sums $class] count internal switching leakage total
  set plus [getdef $added $class 0.0]
  set table [expr {$table + $total * 1e3}]
  set sum [expr {$sum + $total * 1e3 + $plus}]
  set on [getdef $toggling $class 0]
  puts $out [join [list $env(POWER_LEVEL) $class $count $on {*}[lmap w [list $internal $switching $leakage $total] { format %.6f [expr {$w * 1e3}] }] \
    [format %.6f $plus] [format %.6f [expr {$total * 1e3 + $plus}]]] \t]
}
puts $out [join [list $env(POWER_LEVEL) sum - - - - - [format %.6f $table] [format %.6f [expr {$sum - $table}]] [format %.6f $sum]] \t]
puts $out [join [list $env(POWER_LEVEL) report_power_mw - - - - - - - $reported] \t]
close $out
puts "[dict size $class_of] classified, [llength $missing] in the power table but not in the database"
puts "sum [format %.6f $sum] mW (table [format %.6f $table]), report $reported mW"
