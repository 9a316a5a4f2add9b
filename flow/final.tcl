# Fill in every row, then the final database, DEF and netlist
read_db $::env(RESULTS)/5_2_route.odb
source $::env(FLOW_DIR)/setup.tcl

# Filler of both thresholds only, since decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_cell_count 6_final

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# routed timing of every mode at both corners
source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
read_mode_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
report_scenes 6_final
foreach mode $modes {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes ${corner}_$mode -group_path_count 3 -format end
    report_checks -path_delay min -scenes ${corner}_$mode -group_path_count 3 -format end
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
