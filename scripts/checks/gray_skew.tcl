source [file join [file dirname [info script]] tables.tcl]
lassign $argv folder
set corners [lrange $argv 1 end]
set failed 0
set limit 400.0

puts "Gray pointer skew at the first synchronizer stages (ps): the latest late"
puts "arrival less the earliest early arrival of the four bits, counted from the"
puts "launching edge with its clock latency and the SDC's derates."
puts ""
puts [format "%-8s %-6s %-8s %-9s %8s %8s %8s" lane corner pointer launch earliest latest skew]
foreach corner $corners {
  set pointers {}
  foreach row [read_table $folder/func_$corner/gray.tsv] {
    dict with row {
      if {$early eq "" || $late eq ""} {
        error "$corner: no arrival at $stage"
      }
      dict lappend pointers [list $lane $pointer $launch] $row
    }
  }
  if {[dict size $pointers] != 8} {
    error "$corner: [dict size $pointers] Gray pointers found, not 8 (one each way in four lanes)"
  }
  dict for {key bits} $pointers {
    lassign $key lane pointer launch
    if {[llength $bits] != 4} {
      error "$corner: the $pointer pointer of $lane has [llength $bits] synchronized bits, not 4"
    }
    set earliest [tcl::mathfunc::min {*}[lmap bit $bits { dict get $bit early }]]
    set latest [tcl::mathfunc::max {*}[lmap bit $bits { dict get $bit late }]]
    set skew [expr {$latest - $earliest}]
    if {$skew > $limit} {
      set failed 1
    }
    puts [format "%-8s %-6s %-8s %-9s %8.1f %8.1f %8.1f  %s" $lane $corner $pointer $launch \
      $earliest $latest $skew [verdict [expr {$skew <= $limit}]]]
  }
}

puts ""
puts "GRAY SKEW [expr {$failed ? "FAIL" : "PASS"}] (limit [format %.0f $limit] ps)"
exit $failed
