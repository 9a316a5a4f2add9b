# Version 03 by a metal-only ECO on the 2.0 layout, at 1.25 GHz
include = ["signoff/itchen_frl_1250.limits.toml", "signoff/itchen_frl.common.toml", "signoff/itchen_frl_eco.common.toml"]
# written from the ECO design JSON by scripts/grade_design.py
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

# hand-off views of the ECO layout, committed from make eco-views and compared with a fresh
# make eco-handoff
[[rebuilt]]
committed = "views/v03/itchen_frl.lef"
built = "build/eco_version_03/handoff/itchen_frl.lef"

[[rebuilt]]
committed = "views/v03/grade_1250/itchen_frl_*.lib"
built = "build/eco_version_03/handoff/grade_1250/itchen_frl_*.lib"

[[rebuilt]]
committed = "views/v03/grade_1250/itchen_frl_*.sdc"
built = "build/eco_version_03/handoff/grade_1250/itchen_frl_*.sdc"

# own checks that run at this grade's clocks, each shown to fail on a planted fault

[[fault]]
name = "apply_refusal_left_out_1250"
build = "patch -R -p1 -d build/eco_version_03/src < eco/version_03/rtl.patch"
fails = "bench"

[[fault]]
name = "core_mux_without_interlock_1250"
patch = "tests/faults/mux_without_interlock.patch"
command = "make eco-check-mode-switch-rtl SPEED_GRADE=1250"
says = "MODE SWITCH FAIL"

[[fault]]
name = "core_mux_enables_tied_1250"
build = "python3 tests/faults/tie_core_mux_enables.py build/eco_version_03/6_final.v"
command = "make eco-check-mode-switch-netlist SPEED_GRADE=1250"
says = "MODE SWITCH FAIL"
needs = ["build/eco_version_03/6_final.v"]

[[fault]]
name = "phase_bound_of_1125_at_1250"
patch = "tests/faults/phase_bound_of_1125_at_1250.patch"
command = "make eco-check-mode-switch-rtl SPEED_GRADE=1250"
says = "phase of 400.0 ps at the mux output"

[[fault]]
name = "ring_out_model_fast_1250"
build = "python3 tests/faults/scale_arc.py views/v03/grade_1250/itchen_frl_func48_fast.lib ring_out[0] 0.95"
command = "make eco-check-check-views SPEED_GRADE=1250"
says = "ps FAIL"
needs = ["build/eco_version_03/6_final.odb"]
