# Version 03 by a metal-only ECO on the 2.0 layout, at 1.125 GHz
include = ["signoff/itchen_frl.limits.toml", "signoff/itchen_frl.common.toml", "signoff/itchen_frl_eco.common.toml"]
# written from design.json by eco/version_03/eco_design.py
design = "eco/version_03/design.json"

# modes, the main one first
[[mode]]
name = "func48"
sdc = ["constraints/func48.sdc"]
vars = { SPEED_GRADE = "1125" }

[[mode]]
name = "func24"
sdc = ["constraints/func24.sdc"]
vars = { SPEED_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hand-off views of the ECO layout, committed from make eco-views and compared with a fresh
# make eco-handoff
[[rebuilt]]
committed = "views/v03/itchen_frl.lef"
built = "build/eco_version_03/handoff/itchen_frl.lef"

[[rebuilt]]
committed = "views/v03/grade_1125/itchen_frl_*.lib"
built = "build/eco_version_03/handoff/grade_1125/itchen_frl_*.lib"

[[rebuilt]]
committed = "views/v03/grade_1125/itchen_frl_*.sdc"
built = "build/eco_version_03/handoff/grade_1125/itchen_frl_*.sdc"

# own checks on the ECO layout and its patched RTL, each shown to fail on a planted fault

[[fault]]
name = "apply_refusal_left_out"
build = "patch -R -p1 -d build/eco_version_03/src < eco/version_03/rtl.patch"
fails = "bench"

[[fault]]
name = "core_mux_without_interlock"
patch = "tests/faults/mux_without_interlock.patch"
command = "make eco-check-mode-switch-rtl SPEED_GRADE=1125"
says = "MODE SWITCH FAIL"

[[fault]]
name = "core_mux_enables_tied"
build = "python3 tests/faults/tie_core_mux_enables.py build/eco_version_03/6_final.v"
command = "make eco-check-mode-switch-netlist SPEED_GRADE=1125"
says = "MODE SWITCH FAIL"
needs = ["build/eco_version_03/6_final.v"]

[[fault]]
name = "ring_out_model_fast"
build = "python3 tests/faults/scale_arc.py views/v03/grade_1125/itchen_frl_func48_fast.lib ring_out[0] 0.95"
command = "make eco-check-check-views SPEED_GRADE=1125"
says = "ps FAIL"
needs = ["build/eco_version_03/6_final.odb"]

[[fault]]
name = "dropped_lines_wraps"
build = "python3 tests/faults/counter_wraps.py rtl/itchen_ring.sv"
command = "make eco-check-counter-saturation"
says = "BENCH FAIL"

[[fault]]
name = "clear_drops_event"
build = "python3 tests/faults/clear_drops_event.py build/eco_version_03/src/rtl/itchen_ring.sv"
fails = "bench"

[[fault]]
name = "read_enable_without_reset"
patch = "tests/faults/read_enable_without_reset.patch"
command = "make eco-check-reset-x"
says = "RESET X FAIL"

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py build/eco_version_03/6_final.v"
command = "make eco-check-scan-shift"
says = "the stitching gave"
needs = ["build/eco_version_03/6_final.v", "build/itchen_frl/3_1_global.log"]

[[fault]]
name = "write_clock_inverted"
patch = "tests/faults/write_clock_inverted.patch"
command = "make eco-check-macro-clocks"
says = "write clock rose with enable"

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/eco_version_03/handoff/itchen_frl.lef ring_in[3] 0.384"
command = "make eco-check-lef-pins"
says = "compare_lef_pins: pin ring_in[3] at M5 (99.792"
needs = ["build/eco_version_03/handoff/itchen_frl.lef"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/float_spare_input.py build/eco_version_03/6_final.def spare_c06_OR2_0 B"
command = "make eco-check-spare-report"
says = "used spare spare_c06_OR2_0 B is on no net"
needs = ["build/eco_version_03/6_final.def"]
