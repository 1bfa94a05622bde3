source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder
set sessions [lrange $argv 1 end]
set sdc_files $env(CHECK_SLEW_SDC)

# LIMITS IN THE SDC
set limits {}
foreach file $sdc_files {
  set handle [open $file]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set command [string trim [lindex [split $line #] 0]]
    if {![string match set_max_transition* $command] || [string first -clock_path $command] < 0} {
      continue
    }
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $command] 1 end] {
      if {![string match -* $word]} {
        set value $word
        break
      }
    }
    if {![string is double -strict $value]} {
      error "$file:$number: cannot read the limit '$value'"
    }
    lappend limits [list $value $file:$number]
  }
  close $handle
}

if {![llength $limits]} {
  puts "Clock-path slew does not apply: no SDC sets set_max_transition -clock_path"
  puts "(searched [llength $sdc_files] files), so no slew limit of the project's own"
  puts "binds the clock trees beyond the Liberty limits that sign-off checks."
  puts ""
  puts "CLOCK SLEW N/A"
  exit 0
}

# MEASURED SLEW
# The tightest limit is held at every pin of every clock tree.
set limit [lindex [lsort -real -index 0 $limits] 0]
lassign $limit limit source
set failed 0
puts "Clock-path slew limit [format %.1f $limit] ps from $source, at every pin of the trees"
foreach session $sessions {
  set worst {0 none}
  set over 0
  set rows [read_table $folder/$session/slews.tsv]
  if {![llength $rows]} {
    error "$session: no clock tree pins"
  }
  foreach row $rows {
    dict with row {
      if {$slew eq ""} {
        error "$session: no slew at $pin"
      }
      if {$slew > $limit} {
        incr over
      }
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $pin]
      }
    }
  }
  if {$over} {
    set failed 1
  }
  puts [format "  %-9s %6d pins, worst %6.1f ps at %s, %d over" $session [llength $rows] {*}$worst $over]
}

puts ""
puts "CLOCK SLEW [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
