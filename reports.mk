# Timing analysis of the final layout: exceptions, worst paths and hold buffers

ANALYSIS_DB ?= $(RESULTS)/6_final.odb
ANALYSIS_DIR ?= $(RESULTS)/reports/analysis
ANALYSIS_SPEF ?=
# 1 for a database from before routing, with wires estimated from the placement;
# ANALYSIS_TREE=1 as well once the tree is built, else the clocks are ideal
ANALYSIS_PLACED ?=
ANALYSIS_TREE ?=
ANALYSIS_TIMEOUT := 1200
TYPICAL_LIB_FILES := $(foreach vt,$(VT_LIST),$(call liberty_set,$(vt),TT))

export ANALYSIS_DB ANALYSIS_DIR ANALYSIS_SPEF ANALYSIS_PLACED ANALYSIS_TREE

.PHONY: analysis exceptions worst-paths hold-buffers

analysis: exceptions worst-paths hold-buffers

# database and commit behind the figures, written at the head of each table
define provenance
	@{ echo "database $(ANALYSIS_DB), sha256 $$(sha256sum $(ANALYSIS_DB) | cut -c1-16)"; \
	  echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- constraints flow || echo ', with uncommitted changes under constraints or flow')"; \
	  echo; } > $(1)
endef

# One session loads one mode at one corner, named SCRIPT-MODE-CORNER.
corner_libs = $(if $(filter FF,$(1)),$(FAST_LIB_FILES),$(if $(filter TT,$(1)),$(TYPICAL_LIB_FILES),$(SLOW_LIB_FILES)))
session_part = $(word $(1),$(subst -, ,$(2)))

$(ANALYSIS_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	MODE=$(call session_part,2,$*) CORNER=$(call session_part,3,$*) \
	  LIB_FILES="$(call corner_libs,$(call session_part,3,$*))" timeout $(ANALYSIS_TIMEOUT) \
	  $(LAYOUT) scripts/$(call session_part,1,$*).tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# exceptions of every mode at SS
EXCEPTION_SESSIONS := $(foreach mode,$(MODES),$(ANALYSIS_DIR)/exception_endpoints-$(mode)-SS.log)

exceptions: $(EXCEPTION_SESSIONS)
	$(call provenance,$(ANALYSIS_DIR)/exceptions.txt)
	python3 scripts/exception_table.py --config signoff/itchen_frl.toml --dir $(ANALYSIS_DIR) \
	  --modes '$(MODES)' >> $(ANALYSIS_DIR)/exceptions.txt || { cat $(ANALYSIS_DIR)/exceptions.txt; exit 1; }
	@cat $(ANALYSIS_DIR)/exceptions.txt

# setup at func48 SS, hold at FF in every mode
WORST_SESSIONS := $(ANALYSIS_DIR)/timing_worst_paths-func48-SS.log \
  $(foreach mode,$(MODES),$(ANALYSIS_DIR)/timing_worst_paths-$(mode)-FF.log)

worst-paths: $(WORST_SESSIONS)
	$(call provenance,$(ANALYSIS_DIR)/worst_paths.txt)
	python3 scripts/timing_worst_table.py --dir $(ANALYSIS_DIR) --modes '$(MODES)' \
	  >> $(ANALYSIS_DIR)/worst_paths.txt || { cat $(ANALYSIS_DIR)/worst_paths.txt; exit 1; }
	@cat $(ANALYSIS_DIR)/worst_paths.txt

# hold buffers by class in every mode at FF, macro clock arrivals at FF and SS, leakage at SS and TT from the Liberty
HOLD_SESSIONS := $(foreach mode,$(MODES),$(ANALYSIS_DIR)/hold_buffers-$(mode)-FF.log) $(ANALYSIS_DIR)/hold_buffers-func48-SS.log

hold-buffers: $(HOLD_SESSIONS)
	$(call provenance,$(ANALYSIS_DIR)/hold_buffers.txt)
	python3 scripts/hold_buffer_table.py --dir $(ANALYSIS_DIR) --modes '$(MODES)' --slow-libs '$(SLOW_LIB_FILES)' \
	  --typical-libs '$(TYPICAL_LIB_FILES)' >> $(ANALYSIS_DIR)/hold_buffers.txt || \
	  { cat $(ANALYSIS_DIR)/hold_buffers.txt; exit 1; }
	@cat $(ANALYSIS_DIR)/hold_buffers.txt

# Vt mix of the four binding classes' cones, and their setup paths near the worst, at func48 SS
.PHONY: class-cones

class-cones: $(ANALYSIS_DIR)/class_cones-func48-SS.log
	$(call provenance,$(ANALYSIS_DIR)/class_cones_table.txt)
	@cat $(ANALYSIS_DIR)/class_cones.txt >> $(ANALYSIS_DIR)/class_cones_table.txt
	@cat $(ANALYSIS_DIR)/class_cones_table.txt

# Early paths into the chunk_ram inputs and the scan enable pins at FF, traced pin by pin with their
# clock branches, their setup room at SS, and the scan clock at the scan enable pins in shift. scan_en
# is timed in func48 as the flow's repair sees it. HOLD_TRACE_AGAINST names the folder of another
# database's trace, whose worst pins are then set beside the same pins here.
HOLD_TRACE_AGAINST ?=
HOLD_TRACE_SESSIONS := $(ANALYSIS_DIR)/hold_trace-func48-FF.log $(ANALYSIS_DIR)/hold_trace-func48-SS.log \
  $(ANALYSIS_DIR)/hold_trace-shift-FF.log

.PHONY: hold-trace

hold-trace: export SCAN_EN_FREE := 1
hold-trace: $(HOLD_TRACE_SESSIONS)
	$(call provenance,$(ANALYSIS_DIR)/hold_trace.txt)
	python3 scripts/hold_trace_table.py --dir $(ANALYSIS_DIR) $(if $(HOLD_TRACE_AGAINST),--against $(HOLD_TRACE_AGAINST)) \
	  >> $(ANALYSIS_DIR)/hold_trace.txt || { cat $(ANALYSIS_DIR)/hold_trace.txt; exit 1; }
	@cat $(ANALYSIS_DIR)/hold_trace.txt

# Power by class and the IR drop against an earlier layout, both from sign-off folders
POWER_SIGNOFF ?= build/signoff/itchen_frl
POWER_DIR ?= $(RESULTS)/reports/power
IR_BEFORE ?=
IR_AFTER ?= $(POWER_SIGNOFF)

.PHONY: power-table ir-compare

power-table:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_table.py --signoff $(POWER_SIGNOFF) --liberty $(TYPICAL_LIB_FILES) $(MACRO_LIB_FILES) \
	  --csv $(POWER_DIR)/power_table.csv > $(POWER_DIR)/power_table.txt || { cat $(POWER_DIR)/power_table.txt; exit 1; }
	@cat $(POWER_DIR)/power_table.txt

# IR_BEFORE names the sign-off folder of the earlier layout, which must hold its ir and power checks.
ir-compare:
	@test -n "$(IR_BEFORE)" || { echo "ir-compare: IR_BEFORE must name the sign-off folder of the earlier layout"; exit 1; }
	@mkdir -p $(POWER_DIR)
	python3 scripts/ir_compare.py --before $(IR_BEFORE) --after $(IR_AFTER) --png $(POWER_DIR) \
	  > $(POWER_DIR)/ir_compare.txt || { cat $(POWER_DIR)/ir_compare.txt; exit 1; }
	@cat $(POWER_DIR)/ir_compare.txt

# Cell count and area of each unit of the synthesized netlist, unnamed cells placed by their fan-out
UNIT_NETLIST ?= $(RESULTS)/1_synth.v
UNIT_AREAS_FLAGS ?=

.PHONY: unit-areas

unit-areas:
	python3 scripts/unit_areas.py $(UNIT_NETLIST) --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) $(UNIT_AREAS_FLAGS)
