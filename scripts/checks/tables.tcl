proc read_table {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

proc spread {values} {
  if {![llength $values]} {
    error "no values to spread"
  }
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc verdict {ok} {
  expr {$ok ? "met" : "MISSED"}
}
