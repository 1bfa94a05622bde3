# Taps 25 um apart in every row leave each cell well within the kit's 30 um.
# The same cell closes each row as its end cap. Rows stop 1.08 um short of
# a macro, which leaves about 6 um of rows in each SRAM pin channel.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08
