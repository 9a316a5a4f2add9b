# Global placement, scan chains by location, then global placement again
read_db $::env(RESULTS)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M5-M7

source $::env(LAYOUT_SETTINGS)
set density $placement_density
global_placement -density $density -timing_driven -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan.tcl
scan_stitch_chains $::env(SCAN_CHAINS)

# supplies of the scan output gates
global_connect

# The chains add a net to every scan flop, so the placement is refined around them.
global_placement -density $density -timing_driven -pad_left 1 -pad_right 1 -incremental

# spare cells on their grid, legalized with the rest
source $::env(FLOW_DIR)/spares.tcl
place_spare_clusters
global_connect

write_db $::env(RESULTS)/3_1_global.odb
write_def $::env(RESULTS)/3_1_global.def
write_verilog $::env(RESULTS)/3_1_global.v
