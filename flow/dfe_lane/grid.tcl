add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5

# rails on M1 and M2, straps on M5, which are the block's supply pins; nothing above M5.
# The straps are 0.504 um wide: the top draws each tile's current through them to its M6 straps,
# and at 0.12 um they held 17 of the top's 32.6 mV of drop (run S14). The stacks from the rails
# keep at most two columns of cuts (under the narrow straps V2 had three, V3 and V4 two), so that
# M3 and M4 lose no more tracks than before.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
pdngen
