# FLOP FLAVOUR
# Flops and scan flops keep LVT at both levels, and the kit bars the others.
# Revision C's top lost the barred list in every stage and came out with RVT
# flops, so each repair step is followed by this guard, which puts every
# flop back on its LVT twin and says how many it found.
proc restore_flop_flavour {step} {
  set db [ord::get_db]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:SDF|DFF)[A-Za-z0-9]+)_ASAP7_75t_(R|SL)$} $master -> base flavour]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      utl::error FLW 953 "[$inst getName] ($master) has no LVT twin"
    }
    $inst swapMaster $twin
    incr restored
  }
  puts "Flop flavour: $restored flops put back on LVT after $step"
  return $restored
}
