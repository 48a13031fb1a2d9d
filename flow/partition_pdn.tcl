# Partition power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M6 straps are the partition's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um: the M1 and M2 rails (0.018 um) drop about 30 ohm/um,
# and at a 5.4 um pitch the row ends beside the macros, which no strap crosses,
# hung up to 5.4 um from the nearest strap. Their clock buffers took the lane's
# worst drop (layout L5, 0.57%). The table's worst spot was a rail under its
# macros that had no vias at all (see the table's MACRO_ROWS_HALO_Y).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 supply bars are joined by M5 straps over them, five times
# as dense as the core's, and these by the M6 straps. With the core's M5 straps
# alone, one or two of a register file's 8.4 um width carried its 0.7 mW, and
# the lane's worst static drop was 1.05% at the file (whole sign-off run S4),
# against the 0.5% that a partition may take.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
