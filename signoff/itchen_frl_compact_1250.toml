# The compact derivative of release 3.0, version 03 in the compact slot, at 1.25 GHz
include = ["signoff/itchen_frl_compact_1250.limits.toml", "signoff/itchen_frl.common.toml", "signoff/itchen_frl_compact.common.toml"]
# written from eco/version_03/design.json by scripts/grade_design.py
design = "eco/version_03/design_1250.json"

# modes, the main one first
[[mode]]
name = "func48"
sdc = ["constraints/func48.sdc"]
vars = { SPEED_GRADE = "1250" }

[[mode]]
name = "func24"
sdc = ["constraints/func24.sdc"]
vars = { SPEED_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hand-off views of the derivative, committed from make compact-views and compared with a
# fresh make compact-handoff
[[rebuilt]]
committed = "views/compact/itchen_frl.lef"
built = "build/compact/handoff/itchen_frl.lef"

[[rebuilt]]
committed = "views/compact/grade_1250/itchen_frl_*.lib"
built = "build/compact/handoff/grade_1250/itchen_frl_*.lib"

[[rebuilt]]
committed = "views/compact/grade_1250/itchen_frl_*.sdc"
built = "build/compact/handoff/grade_1250/itchen_frl_*.sdc"

# own checks on the compact layout, each shown to fail on a fault planted against its own
# outline, pins, spares, netlist and views

[[fault]]
name = "compact_core_one_row_taller_1250"
patch = "tests/faults/compact_core_one_row_taller.patch"
build = "make compact-global"
command = "make compact-ci-flow"
says = "check_floorplan: FAIL die"
needs = ["build/compact/1_synth.v", "build/compact/2_floorplan.odb", "build/compact/2_floorplan.def",
         "build/compact/2_floorplan.log", "build/compact/3_1_global.odb", "build/compact/3_1_global.def"]

[[fault]]
name = "compact_ceiling_too_low_1250"
patch = "tests/faults/compact_ceiling_too_low.patch"
command = "make compact-do-clock-report SPEED_GRADE=1250"
says = "clock_report: FAIL utilization"
needs = ["build/compact/6_final.odb"]

[[fault]]
name = "compact_pin_out_of_order_1250"
build = "python3 tests/faults/move_lef_pin.py build/compact/handoff/itchen_frl.lef ring_in[3] 0.48"
command = "make compact-lef-order"
says = "compare_lef_order: FAIL north edge out of order"
needs = ["build/compact/handoff/itchen_frl.lef"]

[[fault]]
name = "compact_pin_other_side_1250"
build = "python3 tests/faults/lef_pin_other_side.py build/compact/handoff/itchen_frl.lef dp_data[5]"
command = "make compact-lef-order"
says = "compare_lef_order: FAIL pin dp_data[5] on the east edge"
needs = ["build/compact/handoff/itchen_frl.lef"]

[[fault]]
name = "compact_spare_cluster_moved_1250"
build = "python3 tests/faults/move_spare_cluster.py build/compact/6_final.def 0 30 0"
command = "make compact-do-spare-report"
says = "from the nearest cluster, over 30 um"
needs = ["build/compact/6_final.def"]

[[fault]]
name = "compact_core_mux_enables_tied_1250"
build = "python3 tests/faults/tie_core_mux_enables.py build/compact/6_final.v"
command = "make compact-do-mode-switch-netlist SPEED_GRADE=1250"
says = "MODE SWITCH FAIL"
needs = ["build/compact/6_final.v"]

[[fault]]
name = "compact_ring_out_model_fast_1250"
build = "python3 tests/faults/scale_arc.py views/compact/grade_1250/itchen_frl_func48_fast.lib ring_out[0] 0.95"
command = "make compact-do-check-views SPEED_GRADE=1250"
says = "ps FAIL"
needs = ["build/compact/6_final.odb"]
