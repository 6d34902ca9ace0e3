# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 with M2 followpins; M5 and M6 straps feed the rows; M7 straps join M6 to the
# M8 and M9 mesh, which carries no signals and holds the block's supply pins. The sizes above
# M6 follow from the drop of run 010: the SRAM current runs along M6 to the nearest M7 strap,
# so M7 stands at the M6 pitch, and M8 and M9 are near their widest (2 um) at a pitch that
# keeps the wide-metal spacing of 1 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.2 -pitch 6.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.2 -pitch 6.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs' supply pins are horizontal M4 bars; M5 straps over each macro tie them to M6.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_32x46} -voltage_domains CORE \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
