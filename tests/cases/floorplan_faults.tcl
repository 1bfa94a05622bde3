# Edits to a placed database that the floorplan check must reject: an SRAM
# turned away from its partner, a lane lifted off the south edge, a scan
# chain cut open, a spare group short of its NAND and a spare input untied.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
set lane [$block findInst u_lane1]
if {$lane ne "NULL"} {
  lassign [$lane getLocation] x y
  $lane setPlacementStatus PLACED
  $lane setLocation $x [expr {$y + [ord::microns_to_dbu 2.16]}]
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
foreach group {0 1} {
  set low [$block findNet spare_${group}_low]
  if {$low ne "NULL"} {
    $low setDoNotTouch 0
  }
}
set spare [$block findInst spare_0_nand]
if {$spare ne "NULL"} {
  $spare setDoNotTouch 0
  odb::dbInst_destroy $spare
}
set spare [$block findInst spare_1_nor]
if {$spare ne "NULL"} {
  $spare setDoNotTouch 0
  [$spare findITerm A] disconnect
}
