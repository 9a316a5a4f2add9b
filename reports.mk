# Timing analysis of the final layout: exceptions, worst paths and hold buffers

ANALYSIS_DB ?= $(RESULTS)/6_final.odb
ANALYSIS_DIR ?= $(RESULTS)/reports/analysis
ANALYSIS_SPEF ?=
ANALYSIS_TIMEOUT := 1200
TYPICAL_LIB_FILES := $(foreach vt,$(VT_LIST),$(call liberty_set,$(vt),TT))

export ANALYSIS_DB ANALYSIS_DIR ANALYSIS_SPEF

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
