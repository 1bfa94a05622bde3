# SRAM INPUT HOLD AT ONE CORNER
# Times the sign-off layout as sign-off does (its libraries, database,
# SPEF and the constraints its run wrote back, propagated clocks, on-chip
# variation) and reports the hold check of every SRAM input pin with both
# clock paths expanded. sram_hold.py tables the report. One corner per
# session.
#   PLAN_LIBS  libraries, macros' and partitions' views included
#   PLAN_DB    the sign-off run's layout/final.odb
#   PLAN_SPEF  the corner's parasitics
#   PLAN_SDC   the corner's timing/<mode>/<corner>/effective.sdc
#   PLAN_OUT   report to write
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

set pins {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach pin [get_pins [get_full_name $inst]/*] {
    if {[get_property $pin direction] eq "input" && ![string match *clk [get_full_name $pin]]} { lappend pins $pin }
  }
}
puts "[llength $pins] SRAM input pins"
report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -format full_clock_expanded -digits 4 > $env(PLAN_OUT)
puts "written $env(PLAN_OUT)"
