# amm_top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: rails on M1 and M2, narrow M5 straps, and the M8 and M9 mesh that the chip's bumps feed.
# M6 and M7 carry no straps here, since the spine needs them for slice links and vertical drops.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stack the M5 to M8 vias as one column of seven cuts a layer at 78 nm pitch. pdngen's default, two
# columns of 24 cuts 34 nm apart, broke V6 spacing (45 nm) 27,620 times and left M6 pads 1.572 um tall
# against the 640 nm maximum width of M6, 421 times (sign-off DRC of R-3). Seven rows give 0.522 um pads.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# Space the M8 to M9 cuts wider than pdngen's default, which breaks the deck's via spacing there
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slice grid: M7 straps over each slice join its M6 supply pins to the M8 mesh.
define_pdn_grid -name slice -macro -cells amm_slice -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 2.7

# Space the M6 to M7 cuts wider than pdngen's default, which breaks the deck's V6 spacing
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
