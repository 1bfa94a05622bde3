# STAGE DATABASES
# Synthesis and placement are read first for their instance names only. A
# name kept from synthesis is a cell of the netlist, resized, swapped to a
# scan flop or moved perhaps, but never renamed. Repair numbers its new
# instances upwards over the whole flow, so no later cell takes the name
# of one that placement made.
proc instance_names {path pattern} {
  read_db $path
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  ord::clear
  return $names
}

set synthesized [instance_names $env(BREAKDOWN_SYNTH_DB) *]
set placed [instance_names $env(BREAKDOWN_PLACED_DB) rebuffer*]

read_db $env(BREAKDOWN_DB)
if {[info exists env(BREAKDOWN_EDITS)] && $env(BREAKDOWN_EDITS) ne ""} {
  source $env(BREAKDOWN_EDITS)
}
set block [ord::get_db_block]

proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# CLASSES
# In table order. The first thirteen are the placed cells. Taps and fill come
# with the rows, and macros and partitions are instantiated whole.
set classes {
  logic         "combinational logic"
  flops         "flops"
  latches       "latches"
  clock_gates   "clock gates"
  clock_buffers "clock buffers"
  ports         "port buffers"
  placement     "placement repair buffers"
  design        "design repair buffers"
  setup_buffers "setup repair buffers"
  setup_logic   "setup repair logic"
  hold          "hold buffers"
  ties          "tie cells"
  spares        "spare cells"
  taps          "taps"
  fill          "fill and decap"
  srams         "SRAM macros"
  partitions    "partitions"
}
set placed_classes {logic flops latches clock_gates clock_buffers ports placement design
  setup_buffers setup_logic hold ties spares}
foreach {key label} $classes {
  dict set cells $key 0
  dict set area $key 0.0
}

# Kit masters by function, from the cell names of ASAP7.
set logic_masters {^(A2O1A1|O2A1O1|AND|AO|BUF|CKINV|FA|HA|HB|INV|MAJ|NAND|NOR|OA|OR|XNOR|XOR)[0-9A-Z]*x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|R|SL)$}
set buffer_masters {^(BUF|CKINVDC|CKINV|HB|INV)[0-9]*x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|R|SL)$}
set flop_masters {^(S?DFF|SDF|ASYNC_DFF)[A-Z]*x[0-9p]+_ASAP7_75t_(L|R|SL)$}
set latch_masters {^(DHL|DLL)x[0-9p]+_ASAP7_75t_(L|R|SL)$}

# Cells that the flow adds, by the name it gives them, with the masters
# each may have:
# - clkbuf_* and clkload* come from the tree builder, and capture_buffer_*
#   from the lane's capture clock branch,
# - input* and output* from port buffering, scan_*_buffer from the scan
#   stitching where port buffering passed a scan port, and rx_clk*_link*
#   from the top's link clock buffers,
# - rebuffer* from timing-driven placement while still in the placed
#   database, and from setup repair after it, with split* from setup repair,
# - remap* and clone* are gates that setup repair rebuilt or cloned,
# - load_slew*, max_cap*, max_fanout*, max_length* and wire* from design
#   repair against slew, load, fanout and wire length,
# - hold* from hold repair.
set added {
  clkbuf_*         clock_buffers buffer
  clkload*         clock_buffers buffer
  capture_buffer_* clock_buffers buffer
  input*           ports         buffer
  output*          ports         buffer
  scan_*_buffer    ports         buffer
  rx_clk*_link*    ports         buffer
  split*           setup_buffers buffer
  remap*           setup_logic   logic
  clone*           setup_logic   logic
  load_slew*       design        buffer
  max_cap*         design        buffer
  max_fanout*      design        buffer
  max_length*      design        buffer
  wire*            design        buffer
  hold*            hold          buffer
}

# EVERY INSTANCE
# Fill, taps, ties and macros go by the master's type. A cell kept from
# synthesis goes by its master's function, and any other by its name. A
# cell that fits no rule stops the run.
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]
  set class ""
  set kind ""
  if {[string match spare_* $name]} {
    set class spares
  } elseif {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set class taps
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class ties
  } elseif {[$master isBlock]} {
    if {$cell eq "tsb_lane"} {
      set class partitions
    } elseif {[regexp {^fake(ram|regfile)_} $cell]} {
      set class srams
    }
  } elseif {$type ne "CORE"} {
    set class ""
  } elseif {[dict exists $synthesized $name]} {
    if {[regexp $flop_masters $cell]} {
      set class flops
    } elseif {[regexp $latch_masters $cell]} {
      set class latches
    } elseif {[string match ICG* $cell]} {
      set class clock_gates
    } elseif {[regexp $logic_masters $cell]} {
      set class logic
    }
  } elseif {[string match rebuffer* $name]} {
    set class [expr {[dict exists $placed $name] ? "placement" : "setup_buffers"}]
    set kind buffer
  } else {
    foreach {pattern rule kinds} $added {
      if {[string match $pattern $name]} {
        set class $rule
        set kind $kinds
        break
      }
    }
  }
  if {$kind ne "" && ![regexp [set ${kind}_masters] $cell]} {
    set class ""
  }
  if {$class eq ""} {
    lappend unknown "$name ($cell, $type)"
    continue
  }
  dict incr cells $class
  dict set area $class [expr {[dict get $area $class] + [um2 $master]}]
}

if {[llength $unknown] > 0} {
  puts "[llength $unknown] instances fit no class, for example:"
  foreach line [lrange $unknown 0 9] {
    puts "  $line"
  }
  error "cell breakdown: unclassified instances in $env(BREAKDOWN_DB)"
}

set instances [llength [$block getInsts]]
set counted 0
foreach {key label} $classes {
  incr counted [dict get $cells $key]
}
if {$counted != $instances} {
  error "cell breakdown: $counted instances classified, the database holds $instances"
}

# HOLD BUFFERS BY THE PIN THEY GUARD
# From each hold buffer the logic ahead is followed to the pins that end
# its paths: SRAM inputs, partition inputs, scan inputs of flops, other
# inputs of flops, latches and clock gates, and output ports. A buffer counts once, at the
# first of these that it reaches.
proc endpoints {inst} {
  global reach
  set name [$inst getName]
  if {[dict exists $reach $name]} {
    return [dict get $reach $name]
  }
  dict set reach $name {}
  set found {}
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] ne "OUTPUT" || [set net [$pin getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found port
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set next [$load getInst]
      set cell [[$next getMaster] getName]
      if {[[$next getMaster] isBlock]} {
        lappend found [expr {$cell eq "tsb_lane" ? "partition" : "macro"}]
      } elseif {[regexp $::flop_masters $cell]} {
        lappend found [expr {[[$load getMTerm] getName] in {SI SE} ? "scan" : "data"}]
      } elseif {[regexp $::latch_masters $cell] || [string match ICG* $cell]} {
        lappend found data
      } else {
        lappend found {*}[endpoints $next]
      }
    }
  }
  set found [lsort -unique $found]
  dict set reach $name $found
  return $found
}

set reach [dict create]
set endpoint_kinds {macro partition scan data port none}
foreach kind $endpoint_kinds {
  dict set guarded $kind 0
}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set found [endpoints $inst]
  foreach kind $endpoint_kinds {
    if {$kind in $found || $kind eq "none"} {
      dict incr guarded $kind
      break
    }
  }
}

# SRAM inputs driven by a hold buffer
set sram_inputs 0
set sram_guarded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "tsb_lane"} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL" || [set net [$pin getNet]] eq "NULL"} {
      continue
    }
    incr sram_inputs
    foreach source [$net getITerms] {
      if {[$source getIoType] eq "OUTPUT" && [string match hold* [[$source getInst] getName]]} {
        incr sram_guarded
      }
    }
  }
}

# TABLE
set out [open $env(BREAKDOWN_OUT) w]
puts $out "level\t$env(BREAKDOWN_LEVEL)"
puts $out "database\t$env(BREAKDOWN_DB)"
puts $out "instances\t$instances"
puts $out "synthesis_cells\t[dict size $synthesized]"
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $synthesized [$inst getName]] && ![[$inst getMaster] isBlock]} {
    incr kept
  }
}
puts $out "synthesis_cells_kept\t$kept"
puts $out "sram_inputs\t$sram_inputs"
puts $out "sram_inputs_with_hold_buffer\t$sram_guarded"
foreach kind $endpoint_kinds {
  puts $out "hold_to_$kind\t[dict get $guarded $kind]"
}
foreach {key label} $classes {
  puts $out "class\t$key\t$label\t[dict get $cells $key]\t[format %.3f [dict get $area $key]]\t[expr {$key in $placed_classes}]"
}
close $out

foreach {key label} $classes {
  puts [format "%-26s %7d %10.1f" $label [dict get $cells $key] [dict get $area $key]]
}
puts "$instances instances, every one classified; written to $env(BREAKDOWN_OUT)"
