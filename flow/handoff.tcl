# Hand-off views of the final layout: the Liberty view of one corner, or with
# VIEW_CORNER=sdc the LEF abstract, the SPEF, the netlist and each mode's SDC
read_db $::env(RESULTS)/6_final.odb
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set out $::env(RESULTS)/handoff
file mkdir $out

# One corner a session, since a view written with several corners loaded takes
# the slow clock-to-output at the fast corner too.
if {$corner eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} else {
  set libs $::env(LIB_FILES)
}
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set constraints_dir [file join [file dirname $::env(FLOW_DIR)] constraints]
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)

if {$corner eq "sdc"} {
  write_spef $out/itchen_frl.spef
  write_abstract_lef -bloat_occupied_layers $out/itchen_frl.lef
  write_verilog $out/itchen_frl.v
  foreach mode $::env(MODES) {
    set_mode $mode
    read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
    write_sdc -mode $mode -no_timestamp $out/itchen_frl_$mode.sdc
  }
  exit
}

# The integrator's drivers stand at the ports, so the timing views leave out
# the driving cell that the block's own constraints assume.
set ::env(HANDOFF_VIEW) 1
read_sdc [file join $constraints_dir func48.sdc]
set_propagated_clock [all_clocks]
write_timing_model -library_name itchen_frl_$corner $out/itchen_frl_$corner.lib
