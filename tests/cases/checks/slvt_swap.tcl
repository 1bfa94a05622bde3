# Every cell with an SLVT twin swapped to it, as a repair without a limit
# on the flavour would do.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
