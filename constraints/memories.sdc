# MEMORIES
# Both SRAMs have a typical view only, so their delays get a 10% derate in place
# of the 5% of the cells, and their setup and hold times grow by 10%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories
