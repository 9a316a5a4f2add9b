# Layout settings of the block in its own outline (releases 2.0 to 2.2), read by the floorplan,
# placement and spare-cell scripts and by the own floorplan, spare and clock checks. Each line is
# 'set name value', so that the checks can read the file too. The figures are derived in the
# specification, section Floorplan. The targets that the checks hold the layout to (outline,
# starting utilization, placed ceiling of 70%) stand in the checks, not here.

# Outline: sized at RTL freeze for 53% starting utilization at an aspect of 1.3, and fixed
# from then on, so that a netlist change cannot move it.
set core_width 168.48
set core_height 129.60
set margin 1.08

# Regions, from west to east: DP strip, chunk buffer (8 um channels), read mux, core
# datapath, lane column with its gaps, PHY strip.
set dp_strip 12.0
set channel 8.0
set read_mux_width 10.0
set read_mux_height 30.0
set lane_gap 3.0
set phy_strip 11.2

# Keep-outs round the macros
set halo_x 1.0
set halo_y 1.6

# Pins: the commands that place them, and where the core clock pins stand in x
set pins_script pins.tcl
set core_clock_pin_x 85.32

# Global placement density
set placement_density 0.62

# Clock tree: lead of the macro clock pins over the earliest register and span of each tree's
# window at SS, in ps, within the 80 ps skew. The core tree keeps 14 ps for the routed wires.
set launch_windows {core_fast {12.0 66.0} dp_clk {24.0 76.0} phy_clk {12.0 76.0}}

# Spare-cell cluster grid, from the core's lower left corner, in um
set spare_columns {24.4 74.0 124.0 163.4}
set spare_rows {13.0 38.9 64.8 90.7 116.6}

# Routed repair: D pins that the sign-off's extraction reads under 0 ps of hold at FF, though
# the final stage reads them a few picoseconds above; each takes one delay cell.
set hold_pins {}
