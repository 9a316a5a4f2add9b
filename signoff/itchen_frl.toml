include = ["signoff/itchen_frl.limits.toml", "signoff/itchen_frl.common.toml"]
design = "design.json"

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

# hand-off views, committed from make views and compared with a fresh make handoff
[[rebuilt]]
committed = "views/itchen_frl.lef"
built = "build/itchen_frl/handoff/itchen_frl.lef"

[[rebuilt]]
committed = "views/itchen_frl_*.lib"
built = "build/itchen_frl/handoff/itchen_frl_*.lib"

[[rebuilt]]
committed = "views/itchen_frl_*.sdc"
built = "build/itchen_frl/handoff/itchen_frl_*.sdc"

# own checks, each shown to fail on a planted fault

[[fault]]
name = "core_mux_without_interlock"
patch = "tests/faults/mux_without_interlock.patch"
command = "make mode-switch-rtl"
says = "MODE SWITCH FAIL"

[[fault]]
name = "dropped_lines_wraps"
build = "python3 tests/faults/counter_wraps.py rtl/itchen_ring.sv"
command = "make counter-saturation"
says = "BENCH FAIL"

[[fault]]
name = "clear_drops_event"
build = "python3 tests/faults/clear_drops_event.py rtl/itchen_ring.sv"
fails = "bench"

[[fault]]
name = "core_mux_enables_tied"
build = "python3 tests/faults/tie_core_mux_enables.py build/itchen_frl/6_final.v"
command = "make mode-switch-netlist"
says = "MODE SWITCH FAIL"
needs = ["build/itchen_frl/6_final.v"]

[[fault]]
name = "read_enable_without_reset"
patch = "tests/faults/read_enable_without_reset.patch"
command = "make reset-x"
says = "RESET X FAIL"

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py build/itchen_frl/6_final.v"
command = "make scan-shift"
says = "the stitching gave"
needs = ["build/itchen_frl/6_final.v"]

[[fault]]
name = "ring_out_model_fast"
build = "python3 tests/faults/scale_arc.py views/itchen_frl_func48_fast.lib ring_out[0] 0.95"
command = "make check-views"
says = "ps FAIL"
needs = ["build/itchen_frl/6_final.odb"]

[[fault]]
name = "die_size_as_core"
patch = "tests/faults/die_size_as_core.patch"
build = "make build/itchen_frl/3_1_global.odb"
command = "make ci-flow"
says = "check_floorplan: FAIL die"
needs = ["build/itchen_frl/1_synth.v", "build/itchen_frl/2_floorplan.odb", "build/itchen_frl/2_floorplan.def",
         "build/itchen_frl/3_1_global.odb", "build/itchen_frl/3_1_global.def"]

[[fault]]
name = "scan_legs_unbalanced"
patch = "tests/faults/scan_legs_unbalanced.patch"
build = "make final"
command = "make clock-report"
says = "FAIL shift scan_clk skew"
needs = ["build/itchen_frl/1_synth.v", "build/itchen_frl/2_floorplan.odb", "build/itchen_frl/2_floorplan.def",
         "build/itchen_frl/3_1_global.odb", "build/itchen_frl/3_1_global.def",
         "build/itchen_frl/3_2_detail.odb", "build/itchen_frl/3_2_detail.def", "build/itchen_frl/6_final.odb"]
release = true

[[fault]]
name = "write_clock_inverted"
patch = "tests/faults/write_clock_inverted.patch"
command = "make macro-clocks"
says = "write clock rose with enable"
