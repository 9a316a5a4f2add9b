# Electrical repair and detailed placement
read_db $::env(RESULTS)/3_1_global.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS)/3_2_detail.odb
write_def $::env(RESULTS)/3_2_detail.def
write_verilog $::env(RESULTS)/3_2_detail.v

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
