#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck: equivalence.sh NETLIST STAGES_DIR WORK_DIR
set -eu

netlist=$1
stages=$2
work=$3

# eqcheck refuses symbolic links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
stages=$(cd "$stages" && pwd -P)

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$DESIGN_TOP" $(for lib in $LIB_FILES $MACRO_LIB_FILES; do printf -- "--lib %s " "$lib"; done) \
  --remove-port scan_out -o "$work/in/reference.v" --findings "$work/in/reference.found" \
  $RTL_FILES -G NUM_SLICES="$NUM_SLICES"

# netlist copy without the scan outputs
EQUIVALENCE_NETLIST=$netlist EQUIVALENCE_COPY=$work/in/netlist.v \
  laypnr -no_init -no_splash -threads "$THREADS" -exit tools/remove_scan_outputs.tcl > "$work/remove_scan_outputs.log" 2>&1

cp -r "$stages" "$work/in/stages"

# The reference reads per-slice arrays at slice numbers past NUM_SLICES as x
# (its findings list them), and synthesis may give those reads any value, so
# an x of the reference lets any value pass.
libraries=$(for lib in $LIB_FILES $MACRO_LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_fast_clk, core_slow_clk, dp_clk, phy_clk, ring_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIVALENCE_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: netlist equals the RTL" ;;
  1) echo "equivalence: netlist differs from the RTL" ;;
  *) echo "equivalence: no answer (exit $status)" ;;
esac
exit $status
