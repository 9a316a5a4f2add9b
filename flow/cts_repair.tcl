# Setup and hold repair behind the trees, in every mode at both corners
read_db $::env(RESULTS)/4_1_tree.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# Port budgets follow the built tree, so the constraints are read with it in place.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_cell_count 4_1_tree
report_scenes 4_1_tree

repair_timing -setup -setup_margin 10 -skip_pin_swap -few_cells
report_cell_count 4_setup
set hold_start [llength [[ord::get_db_block] getInsts]]
repair_hold 5
puts "cts: hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $hold_start}] cells"
repair_timing -setup -setup_margin 5 -skip_pin_swap -few_cells

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cell_count 4_cts
report_scenes 4_cts

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
write_verilog $::env(RESULTS)/4_cts.v
