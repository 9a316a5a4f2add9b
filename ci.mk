# Landing checks; make ci runs them all and ends on a count of passed and failed steps.
# Three lanes run side by side: the RTL checks of the 1.125 GHz configuration, the block's
# layout in order, since early and grade-early need the placed layout that flow builds, and the
# compact derivative's the same way. Each lane runs its steps one after the other; a step that
# leaves no verdict counts as failed.

CI_OUT ?= build/ci
CI_LANE_RTL := function
CI_LANE_LAYOUT := grade-function flow equivalence early grade-early
CI_LANE_COMPACT := locks compact-flow compact-equivalence compact-early
CI_STEPS := $(CI_LANE_RTL) $(CI_LANE_LAYOUT) $(CI_LANE_COMPACT)
SIGNOFF_CONFIG := signoff/itchen_frl.toml
GRADE_CONFIG := signoff/itchen_frl_1250.toml

.PHONY: ci $(addprefix ci-,function grade-function early grade-early locks compact-flow compact-equivalence compact-early)

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(addprefix $(CI_OUT)/,$(addsuffix .verdict,$(CI_STEPS)))
	@ci_lane() { \
	  for step in $$1; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	      echo "ci: $$step passed in $$(( $$(date +%s) - start )) s" > $(CI_OUT)/$$step.verdict; \
	    else \
	      echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s" > $(CI_OUT)/$$step.verdict; \
	    fi; \
	  done; \
	}; \
	start=$$(date +%s); \
	ci_lane "$(CI_LANE_RTL)" & rtl_lane=$$!; \
	ci_lane "$(CI_LANE_LAYOUT)" & layout_lane=$$!; \
	ci_lane "$(CI_LANE_COMPACT)" & compact_lane=$$!; \
	wait $$rtl_lane; wait $$layout_lane; wait $$compact_lane; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ ! -f $(CI_OUT)/$$step.verdict ]; then \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED, it left no verdict"; \
	  elif grep -q ' passed in ' $(CI_OUT)/$$step.verdict; then \
	    passed=$$((passed + 1)); cat $(CI_OUT)/$$step.verdict; \
	  else \
	    failed=$$((failed + 1)); cat $(CI_OUT)/$$step.verdict; tail -40 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# lock, design, bench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_function -j 8

# lock, design and bench of the 1.25 GHz grade, whose design JSON must be current, as must
# those of the version 03 ECO
ci-grade-function:
	python3 scripts/grade_design.py design.json design_1250.json --check
	python3 eco/version_03/eco_design.py design.json eco/version_03/design.json --check
	python3 scripts/grade_design.py eco/version_03/design.json eco/version_03/design_1250.json --check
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

# the lock of every configuration, the 2.x ones and the derivative's. A clone that does not
# stand where the lock is found has nothing to compare, and the step says so for each.
ALL_CONFIGS := $(SIGNOFF_CONFIG) $(GRADE_CONFIG) signoff/itchen_frl_eco.toml signoff/itchen_frl_1250_eco.toml \
  signoff/itchen_frl_compact.toml signoff/itchen_frl_compact_1250.toml

ci-locks:
	@status=0; for config in $(ALL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only lock --out $(CI_OUT)/signoff_lock_$$name > $(CI_OUT)/lock_$$name.log 2>&1; \
	  if grep -q '^PASS  lock' $(CI_OUT)/lock_$$name.log; then \
	    echo "ci: lock of $$name passed: $$(grep '^PASS  lock' $(CI_OUT)/lock_$$name.log)"; \
	  elif grep -q '^N/A   lock .*lock, so nothing was compared' $(CI_OUT)/lock_$$name.log; then \
	    echo "ci: lock of $$name NOT COMPARED, no lock stands beside this clone"; \
	  else \
	    echo "ci: lock of $$name FAILED"; cat $(CI_OUT)/lock_$$name.log; status=1; \
	  fi; \
	done; exit $$status


# hand-off views: LEF, SPEF, netlist and GDS of the layout, and for each speed grade the
# Liberty models by mode and corner and the SDC by mode
HANDOFF ?= $(RESULTS)/handoff
GRADES := 1125 1250
VIEW_CORNERS := slow fast
MODEL_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_LAYOUT_VIEWS := $(HANDOFF)/itchen_frl.lef $(HANDOFF)/itchen_frl.v $(HANDOFF)/itchen_frl.spef
grade_models = $(foreach view,$(MODEL_VIEWS),$(HANDOFF)/grade_$(1)/itchen_frl_$(view).lib)
grade_sdcs = $(foreach mode,$(MODES),$(HANDOFF)/grade_$(1)/itchen_frl_$(mode).sdc)
HANDOFF_GRADE_VIEWS := $(foreach grade,$(GRADES),$(call grade_models,$(grade)) $(call grade_sdcs,$(grade)))
.PHONY: handoff views check-views signoff-2.0 own-checks

handoff: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_GRADE_VIEWS) $(HANDOFF)/itchen_frl.gds

$(STAMPS)/handoff: FORCE | $(RESULTS)/6_final.gds
	$(call stamp,$(RESULTS)/6_final.odb $(CONSTRAINT_FILES) $(SDC_HELPER_DIR)/sdc.tcl flow/handoff.tcl,$(LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) $(EXTRACT_ARGS) $(LAYOUT_VERSION))

$(HANDOFF_LAYOUT_VIEWS) &: $(STAMPS)/handoff
	@mkdir -p $(HANDOFF)
	VIEW=layout HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/layout.log 2>&1 || \
	  { rm -f $(HANDOFF_LAYOUT_VIEWS); tail -20 $(HANDOFF)/layout.log; exit 1; }

# the models and constraints of one grade, written with that grade's core clocks
define grade_views
$(call grade_sdcs,$(1)) &: $(STAMPS)/handoff
	@mkdir -p $(HANDOFF)/grade_$(1)
	SPEED_GRADE=$(1) VIEW=constraints HANDOFF_DIR=$(HANDOFF)/grade_$(1) $(LAYOUT) flow/handoff.tcl \
	  > $(HANDOFF)/grade_$(1)/constraints.log 2>&1 || \
	  { rm -f $(call grade_sdcs,$(1)); tail -20 $(HANDOFF)/grade_$(1)/constraints.log; exit 1; }

$(HANDOFF)/grade_$(1)/itchen_frl_%.lib: $(STAMPS)/handoff
	@mkdir -p $(HANDOFF)/grade_$(1)
	SPEED_GRADE=$(1) VIEW=$$* HANDOFF_DIR=$(HANDOFF)/grade_$(1) $(LAYOUT) flow/handoff.tcl \
	  > $(HANDOFF)/grade_$(1)/$$*.log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF)/grade_$(1)/$$*.log; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call grade_views,$(grade))))

$(HANDOFF)/itchen_frl.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# the committed copies of the text views
VIEWS_DIR ?= views

views: handoff
	@mkdir -p $(foreach grade,$(GRADES),$(VIEWS_DIR)/grade_$(grade))
	cp $(HANDOFF)/itchen_frl.lef $(VIEWS_DIR)/
	$(foreach grade,$(GRADES),cp $(call grade_models,$(grade)) $(call grade_sdcs,$(grade)) $(VIEWS_DIR)/grade_$(grade)/;)

# port arcs of the committed models of one grade against the final layout's own timing
MODEL_DIR ?= $(VIEWS_DIR)/grade_$(SPEED_GRADE)
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_CHECK ?= $(VIEWS_CHECK_DIR)/grade_$(SPEED_GRADE)

check-views:
	$(call require_file,$(RESULTS)/6_final.odb,check-views)
	python3 scripts/check_timing_model.py --layout '$(LAYOUT)' --views $(MODEL_DIR) --out $(VIEWS_CHECK)/check

# the project's own checks on the final layout and the RTL, those that depend on the core
# clocks at each grade
own-checks: $(RESULTS)/6_final.gds $(HANDOFF)/itchen_frl.lef
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -k SPEED_GRADE=$$grade mode-switch-rtl mode-switch-netlist clock-report check-views \
	    || status=1; \
	done; \
	$(MAKE) --no-print-directory -k reset-x reset-x-netlist scan-shift macro-clocks counter-saturation lef-pins \
	  spare-report || status=1; \
	exit $$status

# release 2.0 from a clean checkout to GDS, its views, the sign-off command at each grade and
# the own checks; SIGNOFF_FLAGS=--release gives the release bars. make signoff signs off the
# release that main hands off, in the ECO's make include.
SIGNOFF_FLAGS ?=

signoff-2.0: handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl; status=$$?; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl_1250 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
