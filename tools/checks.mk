# Project checks that sign-off does not measure

CHECKS ?= build/checks
TB_DIR ?= tb
MODEL_SRC_DIR ?= model
CHECK_THREADS ?= $(THREADS)
CHECK_SIMULATE = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# RTL with the models of the kit cells and macros that it instantiates
CHECK_RTL_FILES = $(RTL_FILES) $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard $(TB_DIR)/cells/*.sv))

# netlists: the final one by default, and the chain lengths from the stitching stage's log
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_STITCH_LOG ?= $(RESULTS)/3_1_global.log
CLOCK_STAGE ?= 6_final

# Gate models come from the slow Liberty files. Liberty leaves out the clock gate, whose
# model stands in tb/cells, and the cells without logic, which get empty modules.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
CHECK_NETLIST_MODELS = $(CELL_MODELS) $(sort $(wildcard $(TB_DIR)/cells/ICG*.sv)) $(sort $(wildcard rtl/macros/*.sv))

# The mux cell is an escaped name in a flat netlist.
CORE_MUX_RTL := dut.u_clocks.u_core_mux.u_root
CORE_MUX_NETLIST := dut.\u_clocks.u_core_mux.u_root
RATE_REGISTER_RTL := dut.u_core.u_config.core_rate

# Runs a simulation, keeps its log and shows its figures, with the check's name and the arguments.
define check_simulation
	@mkdir -p $(CHECKS)/$(1)
	@status=0; $(CHECK_SIMULATE) --cache $(CHECKS)/$(1)/cache $(2) > $(CHECKS)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -h -i '^FIGURE\|error\|fail\|fatal\|pass\|unknown' $(CHECKS)/$(1)/sim.log; \
	if [ $$status -ne 0 ]; then echo "check: $(1) failed (exit $$status)"; exit 1; fi; \
	if ! grep -q '^[A-Z ]* PASS$$' $(CHECKS)/$(1)/sim.log; then echo "check: $(1) ended without a verdict"; exit 1; fi; \
	echo "check: $(1) passed"
endef

define require_file
	@test -f $(1) || { echo "check: $(2) cannot run, $(1) is missing"; exit 1; }
endef

.PHONY: mode-switch-rtl mode-switch-netlist reset-x reset-x-netlist scan-shift clock-report macro-clocks counter-saturation \
  lef-pins spare-report

$(CELL_MODELS): $(LIB_FILES) tools/checks.mk
	@mkdir -p $(@D)
	@echo "check: gate models from Liberty in $@"
	@TMPDIR=/tmp yosys -q -p '$(foreach lib,$(LIB_FILES),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	@awk '/^MACRO (TAPCELL|FILLER|DECAP)/ { printf "module %s;\nendmodule\n", $$2 }' $(SC_LEF_FILES) >> $@.new
	@mv $@.new $@

# core clock switch at the grade's periods and bounds, set as top parameters (ps): the grade,
# core_fast and core_slow periods, shortest phase at the mux output and longest switch
MODE_SWITCH_1125 := GRADE=1125 FAST_PERIOD=888.889 SLOW_PERIOD=1777.778 MIN_PHASE=444.0 MAX_SWITCH_TIME=14200.0
MODE_SWITCH_1250 := GRADE=1250 FAST_PERIOD=800.0 SLOW_PERIOD=1600.0 MIN_PHASE=400.0 MAX_SWITCH_TIME=12800.0
MODE_SWITCH_GRADE = $(addprefix -G ,$(MODE_SWITCH_$(SPEED_GRADE)))

define require_grade
	@test -n '$(MODE_SWITCH_$(SPEED_GRADE))' || { echo "check: $(1) has no bounds for SPEED_GRADE=$(SPEED_GRADE)"; exit 1; }
endef

mode-switch-rtl:
	$(call require_grade,mode-switch-rtl)
	$(call check_simulation,mode_switch_rtl_$(SPEED_GRADE),--top mode_switch_tb $(MODE_SWITCH_GRADE) \
	  +define+CORE_MUX_CELL=$(CORE_MUX_RTL) +define+RATE_REGISTER=$(RATE_REGISTER_RTL) \
	  $(CHECK_RTL_FILES) $(TB_DIR)/mode_switch_tb.sv)

mode-switch-netlist: $(CELL_MODELS)
	$(call require_grade,mode-switch-netlist)
	$(call require_file,$(FINAL_NETLIST),mode-switch-netlist)
	$(call check_simulation,mode_switch_netlist_$(SPEED_GRADE),-nospecify --top mode_switch_tb $(MODE_SWITCH_GRADE) \
	  '+define+CORE_MUX_CELL=$(CORE_MUX_NETLIST)' $(CHECK_NETLIST_MODELS) $(FINAL_NETLIST) $(TB_DIR)/mode_switch_tb.sv)

# four-state reset from all X, where the netlist adds the chain ends on scan_out
reset-x:
	$(call check_simulation,reset_x,--top reset_x_tb $(CHECK_RTL_FILES) $(TB_DIR)/reset_x_tb.sv)

reset-x-netlist: $(CELL_MODELS)
	$(call require_file,$(FINAL_NETLIST),reset-x-netlist)
	$(call check_simulation,reset_x_netlist,-nospecify --top reset_x_tb $(CHECK_NETLIST_MODELS) $(FINAL_NETLIST) $(TB_DIR)/reset_x_tb.sv)

# scan shift through every chain; the spare flops, tied off outside the chains, are counted
# from the netlist and shown with the chains
scan-shift: $(CELL_MODELS)
	$(call require_file,$(SCAN_NETLIST),scan-shift)
	$(call require_file,$(SCAN_STITCH_LOG),scan-shift)
	@mkdir -p $(CHECKS)/scan_shift
	@python3 scripts/check_spares.py --flops $(SCAN_NETLIST) > $(CHECKS)/scan_shift/spare_flops.log; status=$$?; \
	cat $(CHECKS)/scan_shift/spare_flops.log; test $$status -eq 0 || { echo "check: scan-shift failed on the spare flops"; exit 1; }
	$(call check_simulation,scan_shift,-nospecify --top scan_shift_tb \
	  $$(sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops.*/+chain_length\1=\2/p' $(SCAN_STITCH_LOG)) \
	  $$(sed -n 's/^check_spares: \([0-9]*\) spare flops outside the chains.*/+spare_flops=\1/p' $(CHECKS)/scan_shift/spare_flops.log) \
	  $(CHECK_NETLIST_MODELS) $(SCAN_NETLIST) $(TB_DIR)/scan_shift_tb.sv)

# insertion delay and skew in each mode on the final layout, then the Vt mix, utilization and aspect
clock-report:
	$(call require_file,$(RESULTS)/$(CLOCK_STAGE).odb,clock-report)
	@mkdir -p $(CHECKS)/clock_report_$(SPEED_GRADE)
	@echo "check: clock-report at SPEED_GRADE=$(SPEED_GRADE)"
	@status=0; for mode in func48 func24 shift layout; do \
	  CLOCK_DB=$(RESULTS)/$(CLOCK_STAGE).odb MODE=$$mode $(LAYOUT) scripts/clock_report.tcl \
	    > $(CHECKS)/clock_report_$(SPEED_GRADE)/$$mode.log 2>&1 || status=1; \
	  grep -h '^FIGURE\|^clock_report: FAIL' $(CHECKS)/clock_report_$(SPEED_GRADE)/$$mode.log || \
	    { echo "check: clock-report $$mode printed nothing"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check: clock-report failed"; exit 1; fi; \
	echo "check: clock-report passed"

# register file clock pins against their roots and enables, with the checker bound into the
# macro models, over the 48G and 24G workloads
MACRO_CLOCK_TESTS := workload48,workload24

macro-clocks:
	$(call check_simulation,macro_clocks,--top itchen_frl_tb +test=$(MACRO_CLOCK_TESTS) +macro_clocks \
	  $(CHECK_RTL_FILES) $(MODEL_SRC_DIR)/itchen_frl_model_pkg.sv $(TB_DIR)/itchen_frl_tb.sv $(TB_DIR)/macro_clock_check.sv)

# Version 02 counters driven to FFFF and held there. Each run takes over a million dp or phy
# cycles, too long for sign-off's bench list, so the four-state simulator runs them here.
COUNTER_SATURATION_TESTS := counters_saturate,counters_saturate_underruns

counter-saturation:
	$(call check_simulation,counter_saturation,--top itchen_frl_tb +test=$(COUNTER_SATURATION_TESTS) \
	  $(CHECK_RTL_FILES) $(MODEL_SRC_DIR)/itchen_frl_model_pkg.sv $(TB_DIR)/itchen_frl_tb.sv)

# outline and every pin of a built LEF against release 1.2's hand-off LEF
LEF_PINS_BUILT ?= $(RESULTS)/handoff/itchen_frl.lef
LEF_PINS_REFERENCE ?= tests/fixtures/release_1_2/itchen_frl.lef

lef-pins:
	python3 scripts/compare_lef_pins.py $(LEF_PINS_BUILT) --reference $(LEF_PINS_REFERENCE)

# spare-cell clusters: counts, ties, share of the logic cells and reach
# An ECO's change table names the spares that it took into the logic.
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_USED ?=

spare-report:
	python3 scripts/check_spares.py $(SPARE_DEF) --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) $(if $(SPARE_USED),--used $(SPARE_USED))
