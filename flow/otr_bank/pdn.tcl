# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's supply
# pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The top feeds the M6 straps only where its M9 straps cross them, 30 um apart,
# so the M6 straps carry the bank's current sideways. They are as wide as the
# rules allow (0.544 um, the widest legal M6 width under the 0.64 um limit).
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILE GRID
# The macros' supply pins are M4 bars across their width. Denser M5 straps over
# each macro pick them up and join the M6 straps above.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
