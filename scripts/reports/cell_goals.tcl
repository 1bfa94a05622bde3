# CELL CLASS GOALS
# Usage: tclsh cell_goals.tcl GOALS TSV...
lassign $argv goals_path
set counts [dict create]
foreach path [lrange $argv 1 end] {
  set handle [open $path]
  set level ""
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "level"} {
      set level [lindex $fields 1]
    } elseif {[lindex $fields 0] eq "class"} {
      dict set counts $level [lindex $fields 1] [lindex $fields 3]
    }
  }
  close $handle
}

set handle [open $goals_path]
set failed 0
set checked 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3 || ![string is integer [lindex $line 2]]} {
    puts "FAIL  $goals_path: unreadable line '$line'"
    incr failed
    continue
  }
  lassign $line level classes bound
  set sum 0
  foreach class [split $classes ,] {
    if {![dict exists $counts $level $class]} {
      puts "FAIL  $level $class: no count in the breakdown"
      incr failed
      continue
    }
    incr sum [dict get $counts $level $class]
  }
  incr checked
  if {$sum > $bound} {
    puts "FAIL  $level $classes: $sum cells, goal at most $bound"
    incr failed
  } else {
    puts "PASS  $level $classes: $sum cells, goal at most $bound"
  }
}
close $handle
if {$checked == 0} {
  puts "FAIL  $goals_path: no goal"
  exit 1
}
exit [expr {$failed > 0}]
