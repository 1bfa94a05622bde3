foreach lib $env(PLAN_LIBS) { read_liberty $lib }
read_db $env(PLAN_DB)

# BUFFERS OUT
# Each buffer's loads go back onto its input net, so that the nets stand as
# synthesis made them at the places the cells took. A buffer that drives a
# port stays.
set block [ord::get_db_block]
set restored [dict create]
foreach inst [$block getInsts] {
  if {![string match $env(PLAN_REMOVE) [$inst getName]]} continue
  set in ""; set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq "INPUT"} { set in [$iterm getNet] } elseif {[$iterm getIoType] eq "OUTPUT"} { set out [$iterm getNet] }
  }
  if {$in in {"" NULL} || $out in {"" NULL} || [llength [$out getBTerms]] > 0} continue
  odb::dbInst_destroy $inst
  foreach load [$out getITerms] { $load disconnect; $load connect $in }
  dict unset restored [$out getName]
  odb::dbNet_destroy $out
  dict set restored [$in getName] 1
}

# LIMITS ON PLACEMENT ESTIMATES
read_sdc $env(PLAN_SDC)
source $env(PLAN_RC)
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(PLAN_OUT)_checks.rpt

# RESTORED NETS
set out [open $env(PLAN_OUT)_nets.tsv w]
puts $out "net\tdriver\tfanout\thpwl_um\tpins"
dict for {name _} $restored {
  set net [$block findNet $name]
  set driver -; set pins {}; set xs {}; set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {[string match *BTerm* $term]} {
      set pin [$term getName]; lassign [$term getFirstPinLocation] ok x y
      if {[$term getIoType] eq "INPUT"} { set driver $pin }
    } else {
      set pin [[$term getInst] getName]/[[$term getMTerm] getName]; lassign [$term getAvgXY] ok x y
      if {[$term getIoType] eq "OUTPUT"} { set driver $pin }
    }
    lappend pins $pin; lappend xs [ord::dbu_to_microns $x]; lappend ys [ord::dbu_to_microns $y]
  }
  set xs [lsort -real $xs]; set ys [lsort -real $ys]
  puts $out [join [list $name $driver [expr {[llength $pins] - 1}] \
    [format %.1f [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]] [join $pins " "]] \t]
}
close $out
puts "[dict size $restored] nets restored; written $env(PLAN_OUT)_nets.tsv"
