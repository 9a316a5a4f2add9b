include = ["signoff/itchen_frl.limits.toml", "signoff/itchen_frl.common.toml"]
design = "design.json"

# the 2.0 layout
[files]
synth = "build/itchen_frl/1_synth.v"
def = "build/itchen_frl/6_final.def"
gds = "build/itchen_frl/6_final.gds"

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

# hand-off views, committed from make views and compared with a fresh make handoff: the
# layout's LEF and this grade's models and constraints
[[rebuilt]]
committed = "views/itchen_frl.lef"
built = "build/itchen_frl/handoff/itchen_frl.lef"

[[rebuilt]]
committed = "views/grade_1125/itchen_frl_*.lib"
built = "build/itchen_frl/handoff/grade_1125/itchen_frl_*.lib"

[[rebuilt]]
committed = "views/grade_1125/itchen_frl_*.sdc"
built = "build/itchen_frl/handoff/grade_1125/itchen_frl_*.sdc"

# own checks, each shown to fail on a planted fault

[[fault]]
name = "core_mux_without_interlock"
patch = "tests/faults/mux_without_interlock.patch"
command = "make mode-switch-rtl SPEED_GRADE=1125"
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
command = "make mode-switch-netlist SPEED_GRADE=1125"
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
build = "python3 tests/faults/scale_arc.py views/grade_1125/itchen_frl_func48_fast.lib ring_out[0] 0.95"
command = "make check-views SPEED_GRADE=1125"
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
command = "make clock-report SPEED_GRADE=1125"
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

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/itchen_frl/handoff/itchen_frl.lef ring_in[3] 0.384"
command = "make lef-pins"
says = "compare_lef_pins: pin ring_in[3] at M5 (99.792"
needs = ["build/itchen_frl/handoff/itchen_frl.lef"]

[[fault]]
name = "spare_cluster_moved"
build = "python3 tests/faults/move_spare_cluster.py build/itchen_frl/6_final.def 0 30 0"
command = "make spare-report"
says = "from the nearest cluster, over 30 um"
needs = ["build/itchen_frl/6_final.def"]

[[fault]]
name = "spare_flop_in_chain"
build = "python3 tests/faults/rewire_scan_def.py build/itchen_frl/3_1_global.def spare_in_chain"
command = "python3 scripts/check_floorplan.py --global build/itchen_frl/3_1_global.def build/itchen_frl/2_floorplan.log"
says = "passes through spare flop"
needs = ["build/itchen_frl/3_1_global.def", "build/itchen_frl/2_floorplan.log"]

[[fault]]
name = "spare_flop_on_scan_en"
build = "python3 tests/faults/rewire_scan_def.py build/itchen_frl/3_1_global.def spare_on_scan_en"
command = "python3 scripts/check_floorplan.py --global build/itchen_frl/3_1_global.def build/itchen_frl/2_floorplan.log"
says = "spare flops take scan_en"
needs = ["build/itchen_frl/3_1_global.def", "build/itchen_frl/2_floorplan.log"]

[[fault]]
name = "logic_flop_out_of_chain"
build = "python3 tests/faults/rewire_scan_def.py build/itchen_frl/3_1_global.def logic_flop_open"
command = "python3 scripts/check_floorplan.py --global build/itchen_frl/3_1_global.def build/itchen_frl/2_floorplan.log"
says = "scan flops are in no chain"
needs = ["build/itchen_frl/3_1_global.def", "build/itchen_frl/2_floorplan.log"]
