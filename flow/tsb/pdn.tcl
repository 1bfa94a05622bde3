add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps over the cells, M6 across the whole die
# over lanes and SRAMs, M7 as the supply pins. The M6 to M7 via arrays get
# an explicit cut pitch, as pdngen's default array breaks V6 spacing. The
# M6 straps start 2.7 um above the core, clear of the lanes' rail ends at
# 1.08 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANES
# Each lane's supply pins are its M5 straps, joined from the M6 straps.
define_pdn_grid -name lanes -macro -cells tsb_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMS
# Their supply bars run on M4 across the macro: M5 straps cross them and
# meet the M6 straps above.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
