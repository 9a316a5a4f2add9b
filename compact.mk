# Release 3.0, the compact derivative: the version 03 netlist, synthesized with the block's own
# script from the patched copy that make eco-src writes, laid out in the compact slot by the
# same flow scripts with the settings of flow/layouts/compact.tcl. Release 2.2 stays in the
# block's own outline and is not touched by these rules.

# The rules stand only in the top make, since the derivative's steps call the block's rules
# with another BUILD.
ifeq ($(BUILD),build/itchen_frl)

COMPACT_BUILD := build/compact
COMPACT_VIEWS := views/compact
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) LAYOUT_NAME=compact RTL_FILES='$(ECO_RTL_FILES)' \
  TB_DIR=$(ECO_SRC)/tb MODEL_SRC_DIR=$(ECO_SRC)/model CHECKS=$(COMPACT_BUILD)/checks HANDOFF=$(COMPACT_BUILD)/handoff \
  VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_CHECK_DIR=$(COMPACT_BUILD)/views_check \
  ANALYSIS_DB=$(COMPACT_BUILD)/6_final.odb ANALYSIS_DIR=$(COMPACT_BUILD)/reports/analysis

.PHONY: compact compact-global compact-pins compact-pins-check compact-ci-flow compact-floorplan-check \
  compact-lef-order compact-handoff compact-views compact-own-checks compact-equivalence compact-picture \
  signoff-compact

# the derivative to GDS, and to global placement with the checks that CI runs
compact: $(ECO_SRC)/applied
	$(COMPACT_MAKE) final

compact-global: $(ECO_SRC)/applied
	$(COMPACT_MAKE) global_place

compact-ci-flow: $(ECO_SRC)/applied
	$(COMPACT_MAKE) ci-flow

# The pin commands are generated from 2.1's LEF and the settings, and committed.
compact-pins:
	python3 scripts/compact_pins.py --layout flow/layouts/compact.tcl

compact-pins-check:
	python3 scripts/compact_pins.py --layout flow/layouts/compact.tcl --check

# any rule of the flow or the own checks on the derivative, as make compact-do-timing or
# make compact-do-clock-report SPEED_GRADE=1125
compact-do-%: $(ECO_SRC)/applied
	$(COMPACT_MAKE) SPEED_GRADE=$(SPEED_GRADE) $*

# outline, macros, keep-outs, pins, placed ceiling and chains of the final layout
compact-floorplan-check: compact
	LAYOUT_SETTINGS=flow/layouts/compact.tcl python3 scripts/check_floorplan.py $(COMPACT_BUILD)/6_final.def \
	  $(COMPACT_BUILD)/2_floorplan.log

# pin names, layers, sides and order along each edge against release 2.1's LEF
COMPACT_LEF_REFERENCE := views/v03/itchen_frl.lef

compact-lef-order:
	python3 scripts/compare_lef_order.py $(COMPACT_BUILD)/handoff/itchen_frl.lef --reference $(COMPACT_LEF_REFERENCE)

# hand-off views of the derivative, and their committed copies in views/compact
compact-handoff: compact
	$(COMPACT_MAKE) handoff

compact-views: compact
	$(COMPACT_MAKE) views

# the final netlist against the version 03 RTL, with the derivative's synthesis stages as hints
compact-equivalence: compact
	@rm -rf $(COMPACT_BUILD)/equivalence
	RTL_FILES='$(ECO_RTL_FILES)' $(EQUIVALENCE) $(COMPACT_BUILD)/6_final.v $(COMPACT_BUILD)/synth/stages \
	  $(COMPACT_BUILD)/equivalence

# the own checks of the block at each grade, with 2.1's LEF order in place of release 1.2's pins
compact-own-checks: compact-handoff
	@status=0; \
	for grade in $(GRADES); do \
	  $(COMPACT_MAKE) -k SPEED_GRADE=$$grade mode-switch-rtl mode-switch-netlist clock-report check-views || status=1; \
	done; \
	$(COMPACT_MAKE) -k reset-x reset-x-netlist scan-shift macro-clocks counter-saturation spare-report || status=1; \
	$(MAKE) --no-print-directory compact-floorplan-check || status=1; \
	$(MAKE) --no-print-directory compact-lef-order || status=1; \
	$(MAKE) --no-print-directory compact-equivalence || status=1; \
	exit $$status

# The picture of the derivative stands beside the block's, at the same scale per micron.
compact-picture: doc/layout_compact.png

doc/layout_compact.png: $(COMPACT_BUILD)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_BUILD)/6_final.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(COMPACT_BUILD)/picture.log 2>&1 || \
	  { tail -20 $(COMPACT_BUILD)/picture.log; exit 1; }
	magick $@ -colors 64 PNG8:$@

# release 3.0: both compact configurations one after the other, since loaded bench runs at
# 1.25 GHz come near sign-off's 25 s, then the own checks of the derivative
COMPACT_CONFIG := signoff/itchen_frl_compact.toml
COMPACT_GRADE_CONFIG := signoff/itchen_frl_compact_1250.toml

signoff: signoff-compact

signoff-compact: compact-handoff eco-src eco-synth
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl_compact; status=$$?; \
	signoff run $(COMPACT_GRADE_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl_compact_1250 || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

# the compact derivative through global placement with its floorplan and spare checks, its
# generated pins, its placed netlist against the version 03 RTL, and the early sign-off of its
# 1.25 GHz configuration, the grade it is laid out for
ci-compact-flow: compact-pins-check compact-ci-flow

ci-compact-equivalence: $(ECO_SRC)/applied
	$(COMPACT_MAKE) EQUIVALENCE_NETLIST=$(COMPACT_BUILD)/3_1_global.v RTL_FILES='$(ECO_RTL_FILES)' equivalence

ci-compact-early: $(ECO_SRC)/applied
	$(COMPACT_MAKE) global_place
	signoff run signoff/itchen_frl_compact_1250.toml --early $(COMPACT_BUILD)/3_1_global.def \
	  --out $(CI_OUT)/signoff_compact_early -j 8

endif
