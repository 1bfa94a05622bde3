# STAGE DATABASES
# An ECO'd level gives the synthesis and placement databases of its base.
set here [file dirname [file normalize [info script]]]
set rules [expr {[info exists env(POWER_BREAKDOWN)] ? $env(POWER_BREAKDOWN) : "$here/../reports/cell_breakdown.tcl"}]
set results $env(POWER_RESULTS)
foreach {var file} {POWER_SYNTH_DB 1_synth.odb POWER_PLACED_DB 3_place.odb} key {SYNTH PLACED} {
  set env(BREAKDOWN_${key}_DB) [expr {[info exists env($var)] ? $env($var) : "$results/$file"}]
}
set env(BREAKDOWN_DB) $results/6_final.odb
set env(BREAKDOWN_EDITS) ""

# CLASSES
# The cell breakdown runs here up to its table, so that both classify alike,
# and records each instance's class as it counts it. The cells that an ECO
# patch adds count as cells of synthesis.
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

# HOLD BUFFERS
# By the first pin kind that they guard, as the breakdown counts them.
foreach {name found} $reach {
  if {![string match hold* $name]} continue
  foreach kind $endpoint_kinds {
    if {$kind in $found || $kind eq "none"} { dict set class_of [string map {\\ {}} $name] hold_to_$kind; break }
  }
}

# POWER TABLE BY CLASS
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
# ADDED POWER
# The top's table holds each partition as a black box of no power, so every
# copy gets the partition's own total, and every macro named under macro_mw
# in the limits gets that many mW, as sign-off adds them.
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

# TABLE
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
