# SIGN-OFF SESSION
suppress_message STA 1212
foreach lib $env(PLAN_LIBS) { read_liberty $lib }
read_db $env(PLAN_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(PLAN_SPEF)] 1]
read_spef $env(PLAN_SPEF)
sta::set_path_divider /
# The written constraints are in nanoseconds, the first library in picoseconds.
set_cmd_units -time ns -capacitance fF
read_sdc $env(PLAN_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

# SRAM INPUT PINS
set pins {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach pin [get_pins [get_full_name $inst]/*] {
    if {[get_property $pin direction] eq "input" && ![string match *clk [get_full_name $pin]]} { lappend pins $pin }
  }
}
puts "[llength $pins] SRAM input pins"

# HOLD CHECKS
report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -format full_clock_expanded -digits 4 > $env(PLAN_OUT)
puts "written $env(PLAN_OUT)"
