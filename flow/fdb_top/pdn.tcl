# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails in the channels, M7 straps over channels and partitions, M8 and M9 mesh under the bumps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.4
add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts in the M2 to M7 stacks at the default 34 nm spacing break the deck's 45 nm rule (the first
# routed top had 21,528 such markers).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts at the default pitch break the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# M6 and M8 are both horizontal, so the M7 straps carry the supply down to each partition's M6 strap
# pins. V6 cuts at the default 34 nm spacing break the deck's 45 nm rule.
define_pdn_grid -macro -cells {fdb_replica fdb_central} -name partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
