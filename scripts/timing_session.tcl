# Final layout in one mode at one corner, for the analysis scripts
foreach name {ANALYSIS_DB MODE CORNER ANALYSIS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "timing_session: $name is not set"
    exit 1
  }
}
if {![file readable $::env(ANALYSIS_DB)]} {
  puts stderr "timing_session: no database at $::env(ANALYSIS_DB)"
  exit 1
}
set constraint_file [file join [file dirname $::env(FLOW_DIR)] constraints $::env(MODE).sdc]
if {![file readable $constraint_file]} {
  puts stderr "timing_session: no constraints for mode $::env(MODE)"
  exit 1
}
file mkdir $::env(ANALYSIS_DIR)

# The make target points LIB_FILES at this corner's cells. The register files keep their
# typical view at every corner.
read_db $::env(ANALYSIS_DB)
source $::env(FLOW_DIR)/setup.tcl

# A database from before routing has its wires estimated from the placement, and its
# clocks stay ideal until the tree is built.
proc env_flag {name} {
  return [expr {[info exists ::env($name)] && [string is true -strict $::env($name)]}]
}
set placed_only [env_flag ANALYSIS_PLACED]
set ideal_clocks [expr {$placed_only && ![env_flag ANALYSIS_TREE]}]

proc annotate_parasitics {} {
  if {$::placed_only} {
    estimate_parasitics -placement
  } elseif {[info exists ::env(ANALYSIS_SPEF)] && $::env(ANALYSIS_SPEF) ne ""} {
    if {![file readable $::env(ANALYSIS_SPEF)]} {
      puts stderr "timing_session: no parasitics at $::env(ANALYSIS_SPEF)"
      exit 1
    }
    read_spef $::env(ANALYSIS_SPEF)
  } else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  }
}

# Port budgets follow the built tree, as in the final stage, and the SDC picks its reference
# pins from the routed arrivals, so the wires are annotated first. They are annotated again
# after the SDC, whose port loads would otherwise be timed wrongly. Only one corner is
# loaded, because generated clock latencies mix corners when several are.
annotate_parasitics
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $constraint_file
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
annotate_parasitics

proc analysis_file {name} {
  return [file join $::env(ANALYSIS_DIR) $name]
}

# Strips the bit index and the synthesis suffix from a register name.
proc bus_name {instance} {
  regsub {(\[[0-9]+\])?(\$_[A-Za-z0-9_]+)?$} $instance {} bus
  return $bus
}

proc pin_instance_name {pin} {
  return [file dirname [get_full_name $pin]]
}

puts [format "session: %s %s %s" $::env(ANALYSIS_DB) $::env(MODE) $::env(CORNER)]
