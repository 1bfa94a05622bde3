# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output. The constraints have no driving cell on the clock
# ports, which would otherwise count into every arc.
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $env(VIEW_DB)

# The routed wires come first, since the port budgets count from the mean
# clock arrival that they give.
read_spef $env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The level above drives the block's clock pins, so the view starts at the
# pin and carries the trees inside as clock tree paths.
set_clock_latency -source 0 [all_clocks]

# A mode's view carries the mode in its name. The unnamed views are the
# functional ones that the layout reads, and only they bring the LEF.
set name $env(VIEW_NAME)
set view ${name}_$env(VIEW_CORNER)
if {[info exists env(VIEW_MODE)] && $env(VIEW_MODE) ne ""} {
  set view ${name}_$env(VIEW_MODE)_$env(VIEW_CORNER)
}
write_timing_model -library_name $view $env(VIEW_DIR)/$view.lib
if {$view eq "${name}_slow"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_DIR)/$name.lef
}
