# The scan outputs go, as the chains exist only in the layout, and so do
# the taps, which have no function.
read_db $env(EQ_DB)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells {TAPCELL*} $env(EQ_NETLIST)
