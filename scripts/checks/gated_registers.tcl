set out $env(CHECK_OUT)
file mkdir $out

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.2f $value]
}

# DESIGN
# The flow's own database and constraints after the clock trees, with
# scan_en left free as the flow has it.
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}

source [file join [file dirname [info script]] clock_network.tcl]
lassign [clock_network] tree_pins gated

# GATED REGISTERS
set handle [open $out/gated.tsv w]
puts $handle [join {register clocks d_setup d_hold si_setup si_hold} \t]
foreach name [lsort [dict keys $gated]] {
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_full_name $clock }]
  set row [list $name [join $clocks ,]]
  foreach pin {D SI} {
    set data [get_pins -quiet $name/$pin]
    if {$data eq ""} {
      lappend row "" ""
      continue
    }
    lappend row [number [get_property $data slack_max]] [number [get_property $data slack_min]]
  }
  puts $handle [join $row \t]
}
close $handle

# UNCLOCKED REGISTERS
set handle [open $out/unclocked.tsv w]
puts $handle pin
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    puts $handle [get_full_name $pin]
  }
}
close $handle
puts "gated registers: [dict size $gated] written to $out"
