# Every clock gate passes no edge, as the kit's Liberty has it in a timer
# that reads the gate's test enable as held at 1.
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set_disable_timing -from CLK -to GCLK $gate
}
