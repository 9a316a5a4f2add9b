# The version 03 ECO on the 2.0 routed database, judged alike at both speed grades

# The patched RTL, synthesized with the block's own script, is the reference of the ECO netlist.
[files]
synth = "build/eco_version_03/1_synth.v"
def = "build/eco_version_03/6_final.def"
gds = "build/eco_version_03/6_final.gds"

# A respin of the masks from M1 to V2: every cell, fill included, stays where 2.0 put it,
# and every wire and via from V3 up is that of 2.0.
[frozen]
start = "build/itchen_frl/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "version 03 is made with five spare gates of clusters c06 and c09 and new wires on M1 to M3 alone, so the base layers and the masks from V3 up are those of the 2.0 database"

# targets of the ECO: spares only, and the nets whose pins changed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
