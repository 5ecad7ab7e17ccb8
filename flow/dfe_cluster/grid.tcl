add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails and M5 straps under the cells, M6 and M7 straps between them and a mesh of M8 and M9 over the
# whole die. Each layer steps up through straps of its own: a stack of vias from M5 straight to M8
# leaves M6 pads as tall as the M8 strap is wide, over the deck's 640 nm bound on M6 width, and
# V7 cuts with too little M7 around them.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 every 5.4 um, so that no point of a tile's M5 strap lies more than 2.7 um from an M6 strap
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default cut pitches break the spacing of V6, V7 and V8 cuts, so each is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps, which are their supply pins, meet the M6 straps above them
define_pdn_grid -name tile -macro -cells dfe_lane -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

# memories: M5 straps over their M4 supply pins, joined to the M6 straps above
define_pdn_grid -name memory -macro -cells fakeram7_256x32 -voltage_domains CORE
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen
