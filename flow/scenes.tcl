# Every mode at the slow and the fast corner, for the stages from the clock tree on
# Both corners share the macros' typical view, and the slow libraries stay first, so that
# pins and functions come from them.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}

set constraints_dir [file join [file dirname $::env(FLOW_DIR)] constraints]
set modes $::env(MODES)

# modes first, so that the scenes exist when the constraints measure the tree
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene slow_$mode -mode $mode -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
  define_scene fast_$mode -mode $mode -liberty [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
}

proc read_mode_constraints {} {
  foreach mode $::modes {
    read_sdc -mode $mode [file join $::constraints_dir $mode.sdc]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
}

# setup and hold summary of each scene
proc report_scenes {stage} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${corner}_$mode]
      set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
      set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
      puts [format "timing: %s %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $mode $corner $setup $tns $hold]
    }
  }
}

# Hold repair may use the kit's delay cells, each of which holds about three buffers'
# delay. Every other step keeps them out, since they are slow on any real path.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {*/HB*_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}
