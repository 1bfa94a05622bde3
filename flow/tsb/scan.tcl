source $::env(PROJECT_DIR)/flow/scan_chains.tcl
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

# CORE CLOCK, CHAINS 20 TO 23
# The top's flops split into quarters: the west half feeds chains 20 and
# 21 from the west edge, the east half chains 22 and 23 from the east edge.
lassign [split_by [scan_cells core_clk] x 2] west_half east_half
set chain 20
foreach half [list $west_half $east_half] edge {west east} {
  foreach quarter [lreverse [split_by $half y 2]] {
    build_chain [falling_first $quarter $edge] core_clk "scan_in\[$chain\]" \
      "scan_out\[$chain\]" {core_rst_n} $report
    incr chain
  }
}
close $report
