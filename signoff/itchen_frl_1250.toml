# The 1.25 GHz grade: the same layout and netlist, judged with the grade's core clocks
include = ["signoff/itchen_frl_1250.limits.toml", "signoff/itchen_frl.common.toml"]
# written from design.json by scripts/grade_design.py (make design_1250.json)
design = "design_1250.json"

# the 2.0 layout
[files]
synth = "build/itchen_frl/1_synth.v"
def = "build/itchen_frl/6_final.def"
gds = "build/itchen_frl/6_final.gds"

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

# hand-off views, committed from make views and compared with a fresh make handoff: the
# layout's LEF and this grade's models and constraints
[[rebuilt]]
committed = "views/itchen_frl.lef"
built = "build/itchen_frl/handoff/itchen_frl.lef"

[[rebuilt]]
committed = "views/grade_1250/itchen_frl_*.lib"
built = "build/itchen_frl/handoff/grade_1250/itchen_frl_*.lib"

[[rebuilt]]
committed = "views/grade_1250/itchen_frl_*.sdc"
built = "build/itchen_frl/handoff/grade_1250/itchen_frl_*.sdc"

# own checks that run at this grade's clocks, each shown to fail on a planted fault

[[fault]]
name = "core_mux_without_interlock_1250"
patch = "tests/faults/mux_without_interlock.patch"
command = "make mode-switch-rtl SPEED_GRADE=1250"
says = "MODE SWITCH FAIL"

[[fault]]
name = "core_mux_enables_tied_1250"
build = "python3 tests/faults/tie_core_mux_enables.py build/itchen_frl/6_final.v"
command = "make mode-switch-netlist SPEED_GRADE=1250"
says = "MODE SWITCH FAIL"
needs = ["build/itchen_frl/6_final.v"]

[[fault]]
name = "phase_bound_of_1125_at_1250"
patch = "tests/faults/phase_bound_of_1125_at_1250.patch"
command = "make mode-switch-rtl SPEED_GRADE=1250"
says = "phase of 400.0 ps at the mux output"

[[fault]]
name = "ring_out_model_fast_1250"
build = "python3 tests/faults/scale_arc.py views/grade_1250/itchen_frl_func48_fast.lib ring_out[0] 0.95"
command = "make check-views SPEED_GRADE=1250"
says = "ps FAIL"
needs = ["build/itchen_frl/6_final.odb"]

[[fault]]
name = "scan_legs_unbalanced_1250"
patch = "tests/faults/scan_legs_unbalanced.patch"
build = "make final"
command = "make clock-report SPEED_GRADE=1250"
says = "FAIL shift scan_clk skew"
needs = ["build/itchen_frl/1_synth.v", "build/itchen_frl/2_floorplan.odb", "build/itchen_frl/2_floorplan.def",
         "build/itchen_frl/3_1_global.odb", "build/itchen_frl/3_1_global.def",
         "build/itchen_frl/3_2_detail.odb", "build/itchen_frl/3_2_detail.def", "build/itchen_frl/6_final.odb"]
release = true
