# Electrical repair and detailed placement
read_db $::env(RESULTS)/3_1_global.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M5-M7

report_cell_count 3_1_global

# Each tied pin gets a tie cell of its own beside it. Shared tie nets would span a whole
# channel and come back from repair as buffer trees that serve no function.
repair_tie_fanout -separation 0.2

# a buffer at every port that switches
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_cell_count 3_2_detail

write_db $::env(RESULTS)/3_2_detail.odb
write_def $::env(RESULTS)/3_2_detail.def
write_verilog $::env(RESULTS)/3_2_detail.v

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
