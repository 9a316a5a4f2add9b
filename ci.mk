# Landing checks; make ci runs them all and ends on a count of passed and failed steps

CI_OUT ?= build/ci
CI_STEPS := function grade-function flow equivalence early grade-early
SIGNOFF_CONFIG := signoff/itchen_frl.toml
GRADE_CONFIG := signoff/itchen_frl_1250.toml

.PHONY: ci $(addprefix ci-,function grade-function early grade-early)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; tail -40 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, bench and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/signoff_function -j 8

# lock, design and bench of the 1.25 GHz grade, whose design JSON must be current
ci-grade-function:
	python3 scripts/grade_design.py design.json design_1250.json --check
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(CI_OUT)/signoff_grade_function -j 8

# constraints and taps on the placed DEF, every mode, at each grade
ci-early: $(RESULTS)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_1_global.def --out $(CI_OUT)/signoff_early -j 8

ci-grade-early: $(RESULTS)/3_1_global.odb
	signoff run $(GRADE_CONFIG) --early $(RESULTS)/3_1_global.def --out $(CI_OUT)/signoff_grade_early -j 8

# the grade's design JSON, from design.json
design_1250.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json $@

ci-equivalence: equivalence

# hand-off views: Liberty by mode and corner, LEF, SPEF, netlist, SDC by mode, GDS
HANDOFF ?= $(RESULTS)/handoff
VIEW_CORNERS := slow fast
MODEL_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_MODELS := $(foreach view,$(MODEL_VIEWS),$(HANDOFF)/itchen_frl_$(view).lib)
HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF)/itchen_frl_$(mode).sdc)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF)/itchen_frl.lef $(HANDOFF)/itchen_frl.v $(HANDOFF)/itchen_frl.spef $(HANDOFF_SDCS)
COMMITTED_VIEWS := itchen_frl.lef $(notdir $(HANDOFF_MODELS) $(HANDOFF_SDCS))
.PHONY: handoff views check-views signoff own-checks

handoff: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODELS) $(HANDOFF)/itchen_frl.gds

$(STAMPS)/handoff: FORCE | $(RESULTS)/6_final.gds
	$(call stamp,$(RESULTS)/6_final.odb $(CONSTRAINT_FILES) $(SDC_HELPER_DIR)/sdc.tcl flow/handoff.tcl,$(LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) $(EXTRACT_ARGS) $(SPEED_GRADE) $(LAYOUT_VERSION))

$(HANDOFF_LAYOUT_VIEWS) &: $(STAMPS)/handoff
	@mkdir -p $(HANDOFF)
	VIEW=layout HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/layout.log 2>&1 || \
	  { rm -f $(HANDOFF_LAYOUT_VIEWS); tail -20 $(HANDOFF)/layout.log; exit 1; }

$(HANDOFF)/itchen_frl_%.lib: $(STAMPS)/handoff
	@mkdir -p $(HANDOFF)
	VIEW=$* HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/$*.log 2>&1 || \
	  { rm -f $@; tail -20 $(HANDOFF)/$*.log; exit 1; }

$(HANDOFF)/itchen_frl.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# the committed copies of the text views
VIEWS_DIR ?= views

views: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

# port arcs of the committed models against the final layout's own timing
MODEL_DIR ?= views
VIEWS_CHECK ?= build/views_check

check-views:
	$(call require_file,$(RESULTS)/6_final.odb,check-views)
	python3 scripts/check_timing_model.py --layout '$(LAYOUT)' --views $(MODEL_DIR) --out $(VIEWS_CHECK)/check

# the project's own checks on the final layout and the RTL
own-checks: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k mode-switch-rtl mode-switch-netlist reset-x reset-x-netlist scan-shift macro-clocks \
	  clock-report check-views counter-saturation

# everything from a clean checkout to GDS, the views, the sign-off command at each grade and
# the own checks; SIGNOFF_FLAGS=--release gives the release bars
SIGNOFF_FLAGS ?=

signoff: handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl; status=$$?; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl_1250 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
