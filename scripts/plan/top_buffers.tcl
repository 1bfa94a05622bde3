# STAGE NAMES
proc instance_names {path pattern} {
  read_db $path
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { dict set names [$inst getName] 1 }
  }
  ord::clear
  return $names
}
set synthesized [instance_names $env(PLAN_SYNTH_DB) *]
set placed [instance_names $env(PLAN_PLACED_DB) rebuffer*]
read_db $env(PLAN_DB)
set block [ord::get_db_block]

# NET WALK
# A net is followed through every buffer that the flow added, up to the
# synthesis driver and down to the synthesis sinks.
set buffer_masters {^(BUF|CKINV|HB|INV)[0-9]*x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|R|SL)$}
proc added_buffer {inst} {
  expr {![dict exists $::synthesized [$inst getName]] && ![[$inst getMaster] isBlock]
        && [regexp $::buffer_masters [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]}
}
proc pin_of {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}
proc xy {term} {
  if {[string match *BTerm* $term]} { lassign [$term getFirstPinLocation] ok x y } else { lassign [$term getAvgXY] ok x y }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
proc sram_kind {mterm} {
  foreach {pattern kind} {addr_in addr wd_in data wdata_in data w_mask_in mask wmask_in mask we_in we wen_in we
                          ce_in ce ren_in ce clk clk} {
    if {[string match *${pattern}* $mterm]} { return $kind }
  }
  return other
}
# UNITS
# An instance's unit is the prefix of its name, and each lane and SRAM is a
# unit of its own.
proc named_unit {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane\d} $name]} { return lanes }
  if {[[$inst getMaster] isBlock]} { return "[lindex [split $name .] 0] SRAM" }
  if {[regexp {^(u_[a-z]+)} $name -> unit]} { return $unit }
  return ""
}
# A gate that synthesis left unnamed takes the most frequent unit of the named
# cells up to four gates back, or else forward.
proc unit {inst} {
  global units
  set name [$inst getName]
  if {[dict exists $units $name]} { return [dict get $units $name] }
  set found [named_unit $inst]
  foreach direction {INPUT OUTPUT} {
    if {$found ne ""} break
    set front [list $inst]
    set seen [dict create $name 1]
    for {set depth 0} {$depth < 4 && $found eq ""} {incr depth} {
      set votes [dict create]
      set next {}
      foreach cell $front {
        foreach iterm [$cell getITerms] {
          if {[$iterm getIoType] ne $direction || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach other [$net getITerms] {
            if {[$other getIoType] eq $direction} continue
            set near [$other getInst]
            if {[dict exists $seen [$near getName]]} continue
            dict set seen [$near getName] 1
            if {[set u [named_unit $near]] ne ""} { dict incr votes $u } else { lappend next $near }
          }
        }
      }
      if {[dict size $votes]} { set found [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] }
      set front [lrange $next 0 200]
    }
  }
  if {$found eq ""} { set found unknown }
  dict set units $name $found
  return $found
}
proc driver {net} {
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] } }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[added_buffer $inst] && [set in [pin_of $inst INPUT]] ne "NULL"} { return [driver [$in getNet]] }
    return [list [expr {[[$inst getMaster] isBlock] ? [named_unit $inst] : [unit $inst]}] $iterm]
  }
  return [list undriven NULL]
}
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found port $bterm } }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[added_buffer $inst]} {
      if {[set out [pin_of $inst OUTPUT]] ne "NULL"} { lappend found {*}[sinks [$out getNet]] }
    } elseif {[[$inst getMaster] isBlock] && [named_unit $inst] ne "lanes"} {
      lappend found "SRAM [sram_kind [[$iterm getMTerm] getName]]" $iterm
    } else {
      lappend found [unit $inst] $iterm
    }
  }
  return $found
}

# ONE LINE A BUFFER
# Placement buffers are the rebuffer cells that placement already held.
# Design repair names its buffers by the limit that made them.
set units [dict create]
set out [open $env(PLAN_OUT) w]
puts $out "buffer\tclass\treason\tdriver_unit\tsink_units\tfanout\thpwl_um\tfarthest_um\tdriver\tsink_kinds"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match rebuffer* $name] && [dict exists $placed $name]} {
    lassign {placement placement} class reason
  } elseif {[regexp {^(load_slew|max_cap|max_fanout|max_length|wire)[0-9]} $name -> reason]} {
    set class design
  } elseif {[string match hold* $name]} {
    lassign {hold hold} class reason
  } else continue
  set in [pin_of $inst INPUT]
  set output [pin_of $inst OUTPUT]
  if {$in eq "NULL" || $output eq "NULL"} continue
  lassign [driver [$in getNet]] from source
  set ends [sinks [$output getNet]]
  # The original net spans the driver and every sink that the split nets reach.
  set xs {}; set ys {}
  if {$source ne "NULL"} { lassign [xy $source] x0 y0; lappend xs $x0; lappend ys $y0 }
  set farthest 0.0
  set kinds {}
  foreach {kind term} $ends {
    lassign [xy $term] x y
    lappend xs $x; lappend ys $y
    lappend kinds $kind
    if {$source ne "NULL"} { set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}] }
  }
  set xs [lsort -real $xs]; set ys [lsort -real $ys]
  set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set sink_units [join [lsort -unique [lmap k $kinds { lindex [split $k] 0 }]] +]
  set driver_name [expr {$source eq "NULL" ? "-" : [string match *BTerm* $source] ? [$source getName] : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
  puts $out [join [list $name $class $reason $from $sink_units [expr {[llength $ends] / 2}] \
    [format %.1f $hpwl] [format %.1f $farthest] $driver_name [join [lsort -unique $kinds] ,]] \t]
}
close $out
puts "written $env(PLAN_OUT)"
