# Detailed route on the global routes' guides
read_db $::env(RESULTS)/5_1_grt.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
read_mode_constraints

set_routing_layers -signal M2-M7 -clock M5-M7
read_guides $::env(RESULTS)/5_1_grt.guide

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::env(RESULTS)/reports/5_2_route_drc.rpt \
  -verbose 1

report_cell_count 5_2_route
write_db $::env(RESULTS)/5_2_route.odb
write_def $::env(RESULTS)/5_2_route.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
report_scenes 5_2_route
