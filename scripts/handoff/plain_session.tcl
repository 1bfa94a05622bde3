set level $env(PLAIN_LEVEL)
set sdc_files $env(PLAIN_SDC)
set result_file $env(PLAIN_RESULT)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# A fresh session knows none of the project's or sign-off's procedures, so
# any call of one in the file is an unknown command.
foreach name {at_mean_arrival mean_clock_arrival} {
  if {[info commands $name] ne ""} {
    fail "$name is defined before the constraints are read"
  }
}

# Each file must stand alone.
foreach sdc $sdc_files {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
      fail "$sdc:$number reads another file: [string trim $line]"
    }
  }
}

# DESIGN
foreach lib $env(PLAIN_LIBS) {
  read_liberty $lib
}
read_verilog $env(PLAIN_NETLIST)
link_design $level

# CONSTRAINTS
# Every warning while the file is read counts, an object that matches
# nothing above all.
foreach sdc $sdc_files {
  if {[catch {with_output_to_variable report {read_sdc $sdc}} message]} {
    fail "$sdc: $message"
  }
  set warnings {}
  foreach line [split $report \n] {
    if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
      lappend warnings [string trim $line]
    }
  }
  if {[llength $warnings]} {
    puts [join $warnings \n]
    fail "$sdc: [llength $warnings] warnings while reading"
  }
}

# The parasitics come after the constraints, since a load set later would be
# timed without them.
read_spef $env(PLAIN_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# SLACK
proc worst {side} {
  with_output_to_variable report {report_worst_slack -$side -digits 4}
  if {![regexp "worst slack $side (\[-0-9.eE+\]+)" $report -> slack]} {
    fail "cannot read report_worst_slack -$side: $report"
  }
  return $slack
}
set setup [worst max]
set hold [worst min]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

set handle [open $result_file w]
puts $handle [join [list $level $env(PLAIN_MODE) $env(PLAIN_CORNER) $setup $hold [file tail [lindex $sdc_files 0]]] \t]
close $handle
puts "$level $env(PLAIN_MODE) $env(PLAIN_CORNER): setup $setup ps, hold $hold ps"
