set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
# Standard cells first, since the first file sets the time unit, macros last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_LEFS)
set_thread_count $env(SYNTH_THREADS)
set_dont_use $env(SYNTH_DONT_USE)

# SOURCES
set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and polarity, so that the scan scripts, the
# sign-off RTL check and the equivalence proof all pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
