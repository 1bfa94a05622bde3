# Edits to a placed database that the flow check must reject: one cell cut
# off its power rail and the ground net without its block pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
foreach term [[$block findNet VSS] getBTerms] {
  odb::dbBTerm_destroy $term
}
