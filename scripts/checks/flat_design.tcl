# DESIGN
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $env(CHECK_LANE_NETLIST)
read_verilog $env(CHECK_TOP_NETLIST)
link_design tsb

set lanes {}
foreach cell [get_cells -filter "ref_name == tsb_lane"] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  error "expected four tsb_lane instances, found [llength $lanes]"
}

read_spef $env(CHECK_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $env(CHECK_LANE_SPEF)
}

# DRIVING CELLS
# A capture case without the driving cell on some ports leaves those ports
# out of set_driving_cell while the constraints are read. The timer keeps a
# driving cell once it is set, and set_drive or set_input_transition on the
# port afterwards change nothing, so the cell cannot be taken off later.
set drive_case [expr {[info exists env(CHECK_DRIVE)] ? $env(CHECK_DRIVE) : ""}]
set undriven_count 0
switch -- $drive_case {
  "" {}
  no_clock_cell { set undriven {rx_clk*} }
  no_line_cell  { set undriven {rx_data* rx_frame*} }
  default { error "unknown capture case $drive_case" }
}
if {$drive_case ne ""} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
      set name [get_full_name $port]
      set matched 0
      foreach pattern $::undriven {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {$matched} {
        incr ::undriven_count
      } else {
        lappend kept $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}

# The port budgets count from the mean arrival of the built trees.
set ::clock_tree_built 1
foreach sdc $env(CHECK_SDC) {
  read_sdc $sdc
}
if {$drive_case ne ""} {
  set expected [llength [get_ports $undriven]]
  if {$expected == 0 || $undriven_count != $expected} {
    error "$drive_case: $undriven_count of $expected ports left without their driving cell"
  }
}
set_propagated_clock [all_clocks]

if {[info exists env(CHECK_EDITS)] && $env(CHECK_EDITS) ne ""} {
  source $env(CHECK_EDITS)
}
