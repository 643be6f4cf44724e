# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 straps lift them to the M8 and M9 mesh, whose M9 straps are the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 1.2
# A stacked via from M5 lands on an M6 pad as tall as the M8 strap is wide, and M6 may be at most 640 nm wide,
# so the M8 straps are 0.6 um wide and three times as many as the M9 straps. The offset keeps every M8 strap
# clear of the bank edges, where a strap cut short by the bank grid gets one V7 row more than V6 and the end
# cut loses its M7 enclosure.
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2.0 - $strap_m8_width}] \
  -pitch $strap_m8_pitch -offset 2.4
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias pass V6, which the deck wants 78 nm apart
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $via_cut_pitch_m6_m7
# Default V8 arrays break the M8 and M9 rules, so the cuts are spread
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8_m9

# BANK GRID
# Each bank's supply pins are M4 stripes across it: M5 straps over the bank join them and reach the M8 mesh
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE -halo "$bank_halo $bank_halo $bank_halo $bank_halo"
add_pdn_stripe -grid banks -layer M5 -width $strap_m5_width -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch $via_cut_pitch_m6_m7

pdngen
