# LAYOUT TOOL SETTINGS
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

# Every flop with a scan twin takes it here: DFFHQN to SDFH and DFFLQN to
# SDFL, same size, with SE on scan_en. SI stays open until the chains are
# stitched after the first placement. The twin has more pins, so the flop
# is built anew under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(.*)$} $master -> edge size flavour]} {
    if {[string match DFF* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDF$edge${size}_$flavour]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped to scan flops, [llength $kept] without a scan twin"
foreach name $kept {
  puts "Scan: no twin for $name"
}
