# Top power grid

# Supplies: the PLL keeps its own pair
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern .* -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern .* -pin_pattern {^VSS_PLL$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and M5 and M6 straps where top cells stand, M7 straps over
# the partitions, the top supply on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
# M8 and M9 at the kit's widest (2 um) and twice as dense as first: with the
# bumps 50 um apart, a strap every 21.6 um at 1.6 um left the VSS rail 2.0% of
# drop in the strips outside its bump square (own IR check on T30).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the via spacing rules, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {qrr_lane qrr_table} -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# PLL: a grid of its own with no straps keeps the core grid out of it and its halo
define_pdn_grid -name pll -voltage_domains CORE -macro -cells {qrr_pll} -halo 8

