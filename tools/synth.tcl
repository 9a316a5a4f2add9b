# Synthesis of the block, driven by the settings that the Makefile exports
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries, main Vt first because it sets the flops and clock buffers
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF_FILES) {*}$::env(MACRO_LEF_FILES)
flow_source $::env(SET_RC_TCL)

# registers stay by name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# The block takes NUM_SLICES. A top without it, such as an ECO's change module, is given
# an empty SYNTH_PARAMETERS.
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  set parameters $::env(SYNTH_PARAMETERS)
} else {
  set parameters [list NUM_SLICES=$::env(NUM_SLICES)]
}
read_rtl -top $top {*}[concat {*}[lmap parameter $parameters {list -parameter $parameter}]] {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5
