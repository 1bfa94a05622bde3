# One mode and corner a session, on the ECO'd lane with its extracted
# parasitics and the mode's own constraints.
foreach lib $env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $env(TIMING_DB)
read_spef $env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $env(TIMING_SDC)
set_propagated_clock [all_clocks]

# PATHS THROUGH THE SPARES
# The worst setup and hold path through each used spare's output, its
# slack, and the delay that the spare gates add on it.
puts [format "%-6s %-6s %-22s %-5s %9s %9s  %s" mode corner through check slack spares endpoint]
foreach spare $env(TIMING_SPARES) {
  foreach check {max min} {
    set path [find_timing_paths -through [get_pins $spare/Y] -path_delay $check]
    if {$path eq ""} {
      error "no $check path through $spare/Y"
    }
    set added 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
          && [string match spare_* [get_name [get_cells -of_objects $pin]]] && $previous ne ""} {
        set added [expr {$added + $arrival - $previous}]
      }
      set previous $arrival
    }
    puts [format "%-6s %-6s %-22s %-5s %9.1f %9.1f  %s" $env(TIMING_MODE) $env(TIMING_CORNER) $spare/Y $check \
      [get_property $path slack] $added [get_full_name [get_property $path endpoint]]]
  }
}
