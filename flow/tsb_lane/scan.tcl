source $::env(PROJECT_DIR)/flow/scan_chains.tcl
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

# LINK CLOCK, CHAIN 0
set chain [falling_first [scan_cells rx_clk] north]
build_chain $chain rx_clk {scan_in[0]} {scan_out[0]} rx_rst_n $report

# CORE CLOCK, CHAINS 1 TO 4
# Four strips of equal count from west to east, each stitched down and up.
set index 1
foreach strip [split_by [scan_cells core_clk] x 4] {
  set chain [falling_first $strip north]
  build_chain $chain core_clk "scan_in\[$index\]" "scan_out\[$index\]" {} $report
  incr index
}
close $report
