set results $env(CHECK_RESULTS)
set stage   $env(CHECK_STAGE)
set faults  {}

proc fault {kind text} {
  upvar faults faults
  lappend faults "$kind: $text"
}

# Messages of the timer while it reads the constraints that name an object
# which does not exist, or one of the wrong kind.
proc sdc_faults {text} {
  set found {}
  set reading 0
  foreach line [split $text "\n"] {
    if {[string match "read_sdc *" $line]} {
      set reading 1
    } elseif {[regexp {^read \S+ generated-by} $line]} {
      set reading 0
    }
    if {$reading && [regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]
        && [regexp {not found|matches nothing|is left out|no such (port|pin|net|instance|cell|clock)} $line]} {
      lappend found $line
    }
  }
  return $found
}

# CONSTRAINTS AS THE FLOW READ THEM
set log_file $env(CHECK_LOGS)/1_synth.log
if {![file exists $log_file]} {
  fault log "$log_file is missing"
} else {
  set handle [open $log_file]
  foreach line [sdc_faults [read $handle]] {
    fault constraint "flow log: $line"
  }
  close $handle
}

# CONSTRAINTS ON THE PLACED DATABASE
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $results/$stage.odb
if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}
with_output_to_variable sdc_log {
  puts "read_sdc $results/1_2_yosys.sdc"
  read_sdc $results/1_2_yosys.sdc
}
foreach line [sdc_faults $sdc_log] {
  fault constraint $line
}
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> what]} {
    fault endpoint $what
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    fault endpoint "  $name"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault macro "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault macro "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault macro "$name is turned [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fault macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLIES
set supply_faults 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr supply_faults] <= 20} {
        fault supply "[$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$supply_faults > 20} {
  fault supply "[expr {$supply_faults - 20}] more supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fault supply "[$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fault supply "[$net getName] grid is not connected: $message"
  }
}

# VERDICT
set report [open $env(CHECK_REPORT) w]
foreach line $faults {
  puts $report $line
}
close $report
if {[llength $faults]} {
  puts "FLOW CHECK FAIL: [llength $faults] faults in $stage, listed in $env(CHECK_REPORT)"
  foreach line [lrange $faults 0 29] {
    puts "  $line"
  }
  exit 1
}
puts "FLOW CHECK PASS: $stage"
