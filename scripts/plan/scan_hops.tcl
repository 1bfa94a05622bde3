# SIGN-OFF SESSION
# The sign-off's layout/final.odb is read in openroad. A database of the
# flow needs the layout tool instead. The parasitics come before the mode's
# constraints, whose port budgets count from the mean clock arrival, and
# again after them, as sign-off reads them.
foreach lib $env(HOPS_LIBS) { read_liberty $lib }
read_db $env(HOPS_DB)
proc load_spef {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOPS_SPEF)] 1]
  read_spef $::env(HOPS_SPEF)
  sta::set_path_divider /
}
load_spef
set ::clock_tree_built 1
# The mode's constraints read the sign-off's corner, role and mode.
foreach {var value} [list SIGNOFF_CORNER $env(HOPS_CORNER) SIGNOFF_ROLE fast SIGNOFF_MODE $env(HOPS_MODE)] {
  set ::$var $value
  set ::env($var) $value
}
cd $env(HOPS_ROOT)
source $env(HOPS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
load_spef

# SCAN HOPS
# A hop runs from the QN of a scan flop through buffers alone to the SI of
# the next. Hold buffers are told as the cell breakdown tells them, named
# hold* on a buffer master.
set block [ord::get_db_block]
set buffer_masters {^(BUF|CKINV|HB|INV)[0-9]*x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|R|SL)$}
proc is_hold {inst} {
  expr {[string match hold* [$inst getName]] && [regexp $::buffer_masters [[$inst getMaster] getName]]}
}
proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach pin [$net getITerms] { if {[$pin getIoType] eq "OUTPUT"} { return $pin } }
  return NULL
}
proc edge_of {inst} { expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"} }
proc arrival {pin edge} { get_property [get_pins $pin] arrival_min_$edge }
set uncertainty $env(HOPS_UNCERTAINTY)
set out [open $env(HOPS_OUT) w]
puts $out [join {launch capture hold_buffers other_buffers launch_leaf capture_leaf same_leaf slack launch_clk capture_clk crpr
  clk_to_qn buffer_delay wire_delay hold_time no_buffer_slack} \t]
set hops 0
set buffered 0
set on_hops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set chain {}
  set path {}
  set from [driver $si]
  set others 0
  while {$from ne "NULL" && [regexp $::buffer_masters [[[$from getInst] getMaster] getName]]} {
    if {[is_hold [$from getInst]]} { lappend chain [$from getInst] } else { incr others }
    lappend path [$from getInst]
    set from [driver [[$from getInst] findITerm A]]
  }
  if {$from eq "NULL" || ![string match SDF* [[[$from getInst] getMaster] getName]] || [[$from getMTerm] getName] ne "QN"} continue
  set launch [$from getInst]
  incr hops
  if {[llength $chain]} { incr buffered; incr on_hops [llength $chain] }
  set leaves [lmap f [list $launch $inst] { [[driver [$f findITerm CLK]] getInst] getName }]
  set row [list [$launch getName] [$inst getName] [llength $chain] $others {*}$leaves [expr {[lindex $leaves 0] eq [lindex $leaves 1]}]]
  set end [lindex [sta::find_timing_paths -path_delay min -to [get_pins [$inst getName]/SI] -group_path_count 1] 0]
  if {$end eq ""} { puts $out [join [concat $row untimed] \t]; continue }
  # Read the path end before any other query of the timer, which may free it.
  set edge [expr {[[$end path] edge] eq "^" ? "rise" : "fall"}]
  set capture_clk [expr {[[$end target_clk_path] arrival] * 1e12}]
  set hold_time [expr {[$end margin] * 1e12}]
  set crpr [expr {$capture_clk + $uncertainty + $hold_time - [$end data_required_time] * 1e12}]
  set slack [expr {[$end slack] * 1e12}]
  # Arrivals along the data path from the launch clock pin on, in ps.
  set launch_clk [arrival [$launch getName]/CLK [edge_of $launch]]
  set qn [arrival [$launch getName]/QN $edge]
  set previous $qn
  set buffer_delay 0.0
  set wire 0.0
  foreach buffer [lreverse $path] {
    set a [arrival [$buffer getName]/A $edge]
    set y [arrival [$buffer getName]/Y $edge]
    set wire [expr {$wire + $a - $previous}]
    set buffer_delay [expr {$buffer_delay + $y - $a}]
    set previous $y
  }
  set wire [expr {$wire + [arrival [$inst getName]/SI $edge] - $previous}]
  # The last column is the slack less the buffers' own delay, with the routed wire kept.
  lappend row [format %.2f $slack] [format %.2f $launch_clk] [format %.2f $capture_clk] [format %.2f $crpr] \
    [format %.2f [expr {$qn - $launch_clk}]] [format %.2f $buffer_delay] [format %.2f $wire] [format %.2f $hold_time] \
    [format %.2f [expr {$slack - $buffer_delay}]]
  puts $out [join $row \t]
}
close $out
puts "hops $hops, with hold buffers $buffered, hold buffers on hops $on_hops"
