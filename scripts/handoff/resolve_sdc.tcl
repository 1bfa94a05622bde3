set level $env(RESOLVE_LEVEL)
set mode $env(RESOLVE_MODE)
set corner $env(RESOLVE_CORNER)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set mode_sdc constraints/$level.$mode.sdc
if {[info exists env(RESOLVE_SDC)] && $env(RESOLVE_SDC) ne ""} {
  set mode_sdc $env(RESOLVE_SDC)
}
set out_file $env(RESOLVE_OUT)

# DESIGN
# The session reads the routed level as sign-off does: one corner, the lanes
# through their Liberty view at the top, and the parasitics ahead of the
# constraints, since the mean arrivals depend on them.
foreach lib $env(RESOLVE_LIBS) {
  read_liberty $lib
}
read_db $env(RESOLVE_DB)
read_spef $env(RESOLVE_SPEF)
set ::clock_tree_built 1

namespace eval ::resolve {
  variable lines {}
  variable text {}
  variable cursor {}
  variable depth 0
  variable quiet 0
  variable means {}
  variable told {}
  variable bare {}
  variable root [pwd]
  variable current ""
  variable seen {}
}

# OUTPUT
proc ::resolve::put {line} {
  lappend ::resolve::lines $line
}

proc ::resolve::relative {file} {
  set file [file normalize $file]
  set root $::resolve::root/
  if {[string first $root $file] == 0} {
    return [string range $file [string length $root] end]
  }
  return $file
}

proc ::resolve::number {value} {
  if {$value == 0} {
    return 0
  }
  set text [format %.3f $value]
  regsub {\.?0+$} $text {} text
  return [expr {$text in {"" "-"} ? 0 : $text}]
}

# Each stretch of lines from one file is headed by the file's name.
proc ::resolve::header {file} {
  variable current
  variable seen
  if {$file eq $current} {
    return
  }
  set current $file
  set title $file
  if {$file in $seen} {
    set title "$file, continued"
  }
  lappend seen $file
  put ""
  put "# [string repeat = 70]"
  put "# $title"
  put "# [string repeat = 70]"
}

# Each constraint file's lines, read on first use. A file of variables
# alone, such as a grade's, is first read when its source command ends.
proc ::resolve::read_text {file} {
  variable text
  variable cursor
  if {![dict exists $text $file]} {
    set handle [open $file]
    dict set text $file [split [read $handle] \n]
    close $handle
    dict set cursor $file 0
  }
  return [dict get $text $file]
}

# Comments of a file are copied up to the line of the command that is being
# written, so each keeps its place ahead of the first command under it.
proc ::resolve::comments {file line} {
  variable text
  variable cursor
  read_text $file
  set from [dict get $cursor $file]
  if {$line <= $from} {
    return
  }
  set previous code
  foreach source [lrange [dict get $text $file] $from [expr {$line - 2}]] {
    set trimmed [string trim $source]
    if {[string match #* $trimmed]} {
      header $file
      if {$previous ne "comment" && [lindex $::resolve::lines end] ne ""} {
        put ""
      }
      put $trimmed
      set previous comment
    } else {
      set previous code
    }
  }
  dict set cursor $file [expr {$line - 1}]
}

# The innermost constraint file and line that led to the current command.
proc ::resolve::site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    set file [relative [dict get $frame file]]
    if {[string match constraints/*.sdc $file]} {
      return [list $file [dict get $frame line]]
    }
  }
  return {}
}

proc ::resolve::at_site {} {
  set site [site]
  if {[llength $site]} {
    comments {*}$site
    header [lindex $site 0]
  }
}

# OBJECTS
proc ::resolve::kind {value} {
  if {[llength $value] == 0} {
    return ""
  }
  set first [lindex $value 0]
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $first -> type]} {
    return $type
  }
  return ""
}

proc ::resolve::names {objects} {
  lsort -dictionary [lmap object $objects { get_full_name $object }]
}

# Whole buses are written as name[*], as the project's files write them.
proc ::resolve::ports {objects} {
  set names [names $objects]
  foreach {set query} {inputs all_inputs outputs all_outputs} {
    if {$names eq [names [$query]]} {
      return "\[$query\]"
    }
  }
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $name
    }
  }
  set kept {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set bits [dict get $buses $base]
      if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
        if {$name eq [lindex $bits 0]} {
          lappend kept "$base\[*\]"
        }
        continue
      }
    }
    lappend kept $name
  }
  return "\[get_ports [braced $kept]\]"
}

# Object names are literal inside braces, brackets and dollar signs included.
proc ::resolve::braced {names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_/.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names { }]}"
}

proc ::resolve::word {value} {
  switch -- [kind $value] {
    Port {
      return [ports $value]
    }
    Pin {
      return "\[get_pins [braced [names $value]]\]"
    }
    Clock {
      set names [names $value]
      if {$names eq [names [all_clocks]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks [braced $names]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [braced [lmap cell $value { string cat */ [get_name $cell] }]]\]"
    }
    Instance {
      return "\[get_cells [braced [names $value]]\]"
    }
    Net {
      return "\[get_nets [braced [names $value]]\]"
    }
  }
  if {[string is double -strict $value]} {
    return [number $value]
  }
  return [list $value]
}

proc ::resolve::command {name arguments} {
  put [join [concat $name [lmap value $arguments { word $value }]] " "]
}

# WRAPPERS
# Every constraint is written as the timer receives it, with its objects by
# name and its values as numbers.
proc ::resolve::called {name args} {
  variable depth
  if {$depth == 0 && !$::resolve::quiet} {
    at_site
    command $name $args
  }
  incr depth
  try {
    uplevel 1 [list ::resolve::real::$name {*}$args]
  } finally {
    incr depth -1
  }
}

# The clock's arrival at a pin, early and late, counted from the clock's edge.
proc ::resolve::arrival {pin clock edge} {
  set clock_object [get_clocks $clock]
  set edge_time [sta::time_sta_ui [lindex [$clock_object waveform] [expr {$edge eq "fall"}]]]
  with_output_to_variable report {report_arrival -digits 6 $pin}
  set mark [expr {$edge eq "fall" ? "v" : "^"}]
  set upright [expr {$edge eq "fall" ? "f" : "r"}]
  foreach line [split $report \n] {
    if {![string match "($clock $mark)*" [string trim $line]]} continue
    set found {}
    foreach {direction times} [lrange [string trim $line] 2 end] {
      if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> early late]} {
        dict set found $direction [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
      }
    }
    if {[dict exists $found $upright]} {
      return [dict get $found $upright]
    }
    if {[dict size $found]} {
      return [lindex $found 1]
    }
  }
  error "no arrival of $clock $edge at [get_full_name $pin]"
}

proc ::resolve::delay {name args} {
  variable depth
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || $depth > 0 || $::resolve::quiet} {
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    if {$depth == 0 && !$::resolve::quiet && $clock in $::resolve::bare && $clock ni $::resolve::told} {
      lappend ::resolve::told $clock
      at_site
      put "# $clock reaches no register of $::level, so these delays count from its edge at the port"
    }
    return [uplevel 1 [list ::resolve::called $name {*}$args]]
  }
  set pin [lindex $args $at+1]
  set rest [lreplace $args $at $at+1]
  set clock [lindex $rest [lsearch -exact $rest -clock]+1]
  if {[kind $clock] eq "Clock"} {
    set clock [get_name $clock]
  }
  set edge [expr {"-clock_fall" in $rest ? "fall" : "rise"}]
  lassign [arrival $pin $clock $edge] early late

  # A reference pin is the register nearest the mean arrival, or a clock pin
  # named by the constraints.
  at_site
  set key [list [get_full_name $pin] $clock $edge]
  if {$key ni $::resolve::told} {
    lappend ::resolve::told $key
    put "# $clock [expr {$edge eq "rise" ? "rising" : "falling"}] edge at [get_full_name $pin] at $::corner_name:\
      early [number $early] ps, late [number $late] ps"
    if {[dict exists $::resolve::means $clock]} {
      lassign [dict get $::resolve::means $clock] nearest mean
      if {$nearest eq [get_full_name $pin]} {
        put "# (the register nearest the mean arrival of $clock, [number $mean] ps)"
      }
    }
  }

  # The delay is the one number among the words that is no option's value.
  set sides {}
  set words {}
  set value ""
  for {set index 0} {$index < [llength $rest]} {incr index} {
    set item [lindex $rest $index]
    if {$item in {-max -min}} {
      lappend sides [string range $item 1 end]
    } elseif {$item eq "-clock"} {
      lappend words $item [lindex $rest [incr index]]
    } elseif {$value eq "" && [string is double -strict $item]} {
      set value $item
      lappend words @delay
    } else {
      lappend words $item
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  # The sign-off timer counts every -max delay from the late arrival at the
  # reference pin and every -min delay from the early one, outputs included,
  # and gives no pessimism credit against it. The numbers keep that reading,
  # which other timers do not share for output delays.
  set sign [expr {[string match *output* $name] ? -1 : 1}]
  foreach side $sides {
    set offset [expr {$sign * ($side eq "max" ? $late : $early)}]
    set resolved [lmap item $words { expr {$item eq "@delay" ? [expr {$value + $offset}] : $item} }]
    command $name [concat -$side $resolved]
  }

  incr depth
  try {
    uplevel 1 [list ::resolve::real::$name {*}$args]
  } finally {
    incr depth -1
  }
}

proc ::resolve::sourced {args} {
  set file [lindex $args end]
  set name [relative $file]
  if {![string match constraints/*.sdc $name]} {
    # The sign-off helper defines procedures only, and each use of them is
    # written out as numbers.
    return [uplevel 1 [list ::resolve::real::source {*}$args]]
  }
  set site [site]
  if {[llength $site]} {
    comments {*}$site
  }
  set result [uplevel 1 [list ::resolve::real::source {*}$args]]
  comments $name [expr {[llength [read_text $name]] + 1}]
  return $result
}

namespace eval ::resolve::real {}
set wrapped {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout set_driving_cell set_input_transition set_load set_case_analysis
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing group_path
  set_data_check set_clock_gating_check set_ideal_network set_operating_conditions
}
foreach name $wrapped {
  if {[info commands ::$name] eq ""} continue
  rename ::$name ::resolve::real::$name
  interp alias {} ::$name {} ::resolve::called $name
}
foreach name {set_input_delay set_output_delay} {
  rename ::$name ::resolve::real::$name
  interp alias {} ::$name {} ::resolve::delay $name
}

# The helper's procedures are wrapped once the mode file has sourced it. Its
# measurement propagates the clocks, which is no constraint of the file.
proc ::resolve::mean_wrapper {clock} {
  set ::resolve::quiet 1
  try {
    set words [::resolve::real::at_mean_arrival $clock]
    set mean [mean_clock_arrival $clock]
  } finally {
    set ::resolve::quiet 0
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set ::resolve::means $clock [list [get_full_name [lindex $words $at+1]] $mean]
  } else {
    lappend ::resolve::bare $clock
  }
  return $words
}
rename ::source ::resolve::real::source
proc ::source {args} {
  set result [uplevel 1 [list ::resolve::sourced {*}$args]]
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::resolve::real::at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::resolve::real::at_mean_arrival
    interp alias {} ::at_mean_arrival {} ::resolve::mean_wrapper
  }
  return $result
}

# CONSTRAINTS
set failed [catch { source $mode_sdc } message options]
rename ::source {}
rename ::resolve::real::source ::source
if {$failed} {
  puts "Error: $mode_sdc: $message"
  exit 1
}

# A constraint command that is not wrapped would be lost from the file, so
# every one that the project's files use must be among the wrapped ones.
set known [concat $wrapped set_input_delay set_output_delay]
dict for {file lines} $::resolve::text {
  set number 0
  foreach line $lines {
    incr number
    set first [lindex [split [string trim $line]] 0]
    if {[regexp {^(set_|create_|remove_|reset_|unset_|group_path)} $first] && $first ni $known} {
      puts "Error: $file:$number: $first is not written to the plain file"
      exit 1
    }
  }
}

# FILE
set tail {}
lappend tail ""
lappend tail "# CLOCK TREES"
lappend tail "# The trees are built, so every clock is propagated."
lappend tail "set_propagated_clock \[all_clocks\]"

set handle [open $out_file w]
puts $handle "# Generated by scripts/handoff/resolve_sdc.tcl from $mode_sdc. Do not edit."
puts $handle "# $level, $mode mode, $corner_name corner ($corner), routed layout [file tail $env(RESOLVE_DB)] with [file tail $env(RESOLVE_SPEF)]."
puts $handle "#"
puts $handle "# Port delays count from the clock arrival at one register of this layout,"
puts $handle "# the one nearest its clock's mean arrival, which is measured at this corner."
puts $handle "# Every -max delay counts from its late arrival and every -min delay from"
puts $handle "# its early one: input delays add the arrival, output delays subtract it."
puts $handle "# This file holds for this layout and this corner only."
foreach line [concat $::resolve::lines $tail] {
  puts $handle $line
}
close $handle
puts "wrote $out_file ([llength $::resolve::lines] lines)"
