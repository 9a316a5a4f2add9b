# Layout settings of the compact derivative (release 3.0), read by the floorplan, placement and
# spare-cell scripts and by the own floorplan, spare and clock checks. Each line is
# 'set name value', so that the checks can read the file too. The figures are derived in the
# specification, section "Compact derivative". The targets that the checks hold the layout to
# (the slot, starting utilization, placed ceiling of 71%) stand in the checks, not here.

# Outline: the slot of at most 19,150 um2 of die at an aspect of 1.3:1. The core is the
# largest on whole rows (0.27 um) and sites (0.054 um) at an aspect of 1.3, within 0.02, whose
# die with the 1.08 um margin stays in the slot: 443 rows and 2,872 sites, a die of
# 157.248 x 121.77 um (19,148.1 um2).
set core_width 155.088
set core_height 119.61
set margin 1.08

# Regions, from west to east: DP strip, chunk buffer (8 um channels), read mux, core
# datapath, lane column with its gaps, PHY strip. The lane column of 4 x 28 um with 2 um gaps
# is 118 um high, which the 119.61 um core takes.
set dp_strip 12.0
set channel 8.0
set read_mux_width 10.0
set read_mux_height 30.0
set lane_gap 2.0
set phy_strip 11.2

# Keep-outs round the macros
set halo_x 1.0
set halo_y 1.6

# Pins: the commands that place them, and where the core clock pins stand in x. The pin
# groups keep 2.1's names, layers, sides, spacing and order and move along their edge by
# whole tracks (0.048 um on M4 and M5): the DP pins with the chunk buffer's centre, each lane's
# PHY pins with its lane_ram, the ring pins over the ring's node, and the core clock pins to
# the core domain's centre of gravity in x. Edge ends keep their distance from the corners.
set pins_script layouts/compact_pins.tcl
set pins_reference views/v03/itchen_frl.lef
set pin_shift_west -4.992
set pin_shift_lanes {-3.504 -4.512 -5.52 -6.528}
set pin_shift_north -10.56
set pin_shift_south 8.784
set core_clock_pin_x 85.32

# Global placement density
set placement_density 0.72

# Clock tree: lead of the macro clock pins over the earliest register and span of each tree's
# window at SS, in ps, within the 80 ps skew. The core and dp trees keep 6 ps for the routed
# wires, which added 4.3 ps to a 76 ps dp window; scan_clk spans the core tree's latest
# launch branch and the dp tree's earliest macro pin.
set launch_windows {core_fast {12.0 74.0} dp_clk {24.0 74.0} phy_clk {12.0 76.0}}

# Spare-cell cluster grid, from the core's lower left corner, in um
set spare_columns {24.4 74.0 126.0 150.0}
set spare_rows {12.0 35.9 59.8 83.7 107.6}

# Routed repair: D pins whose hold at FF the sign-off's extraction read under 0 ps on a run of
# this layout, though the final stage read them a few picoseconds above; each takes one
# delay cell.
set hold_pins {u_chunk_buffer.bank[2].read_address_q[2]$_DFF_P_/D}
