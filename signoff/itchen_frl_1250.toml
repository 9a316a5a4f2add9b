# The 1.25 GHz grade: the same layout and netlist, judged with the grade's core clocks
include = ["signoff/itchen_frl_1250.limits.toml", "signoff/itchen_frl.common.toml"]
# written from design.json by scripts/grade_design.py (make design_1250.json)
design = "design_1250.json"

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
