# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows, M5 and M6 straps carry the current across the macros,
# and the M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 arrays stand 34 nm apart where the rule deck wants 45, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRIDS
# The M5 straps of the core grid cross every macro and drop onto its M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}
