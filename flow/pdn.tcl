# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh with the M9 straps as supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh
# Each M8 strap sits in the 4.7 um gap between two M6 strap pairs, so the stacked vias from M5
# land on bare M6 and M7 pads and M7 keeps no strap of its own. M8 runs at half the pitch of
# M9, because those stacks have only four cuts each and carry all the current down to M5.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.75
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.75

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# At most four rows of cuts, so that the M6 pad of each stack stays under the 0.64 um
# width limit of M6 (M6.W.2), where the M8 strap is 1.6 um wide.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# Denser M5 straps over each macro cross its M4 supply rails, because the chunk buffer draws
# about 7 W/mm2 against 4.5 for the block.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $chunk_master $lane_master] -orient {R0 MY MX R180} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# The core straps stop at each macro's halo, so without stacks of its own the chunk buffer
# would be fed from M8 only in its channels.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4

pdngen
