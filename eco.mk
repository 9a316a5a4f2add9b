# Version 02, the event counters: a functional ECO on the routed database of release 1.1.
# The 1.1 RTL, bench and layout stay as they are. The patches in eco/event_counters apply to
# a copy, and flow/eco_event_counters.tcl edits a copy of the 1.1 database.

# The rules stand only in the top make, since the ECO's own steps call the 1.1 rules with
# another BUILD.
ifeq ($(BUILD),build/itchen_frl)

ECO_DIR := eco/event_counters
ECO_BUILD := build/eco_event_counters
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv model/*.sv))
ECO_CONFIG := signoff/itchen_frl_eco.toml
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_VIEWS := views/v02

.PHONY: eco eco-src eco-synth eco-handoff eco-views eco-own-checks eco-equivalence eco-picture signoff-eco

eco: $(ECO_BUILD)/6_final.gds

# patched copy of the RTL, bench and model
eco-src: $(ECO_SRC)/applied

$(ECO_STAMPS)/src: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_DIR)/rtl.patch
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_DIR)/bench.patch
	touch $@

# The patched RTL, synthesized with the block's own script and settings, is the reference
# that the ECO netlist is proved equal to.
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' $@

# the change alone, synthesized with the same settings
$(ECO_STAMPS)/change: FORCE
	$(call stamp,$(ECO_DIR)/itchen_ring_eco.sv $(ECO_DIR)/itchen_ring_eco.sdc tools/synth.tcl,$(LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_VERSION))

$(ECO_BUILD)/change/itchen_ring_eco.v: $(ECO_STAMPS)/change
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) DESIGN_TOP=itchen_ring_eco RTL_FILES=$(ECO_DIR)/itchen_ring_eco.sv SYNTH_PARAMETERS= \
	  SYNTH_SDC=$(ECO_DIR)/itchen_ring_eco.sdc $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# layout steps on a copy of the 1.1 database, a database after each
$(ECO_STAMPS)/insert: FORCE | $(RESULTS)/6_final.def $(ECO_BUILD)/change/itchen_ring_eco.v $(ECO_BUILD)/1_synth.v
	$(call stamp,$(RESULTS)/6_final.def $(ECO_BUILD)/change/itchen_ring_eco.v $(ECO_BUILD)/1_synth.v $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/eco_event_counters.tcl,$(LAYOUT_VERSION))

$(ECO_STAMPS)/route: FORCE | $(ECO_BUILD)/7_1_insert.odb
	$(call stamp,$(ECO_BUILD)/7_1_insert.def $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/eco_event_counters.tcl,$(EXTRACT_ARGS) $(LAYOUT_VERSION))

$(ECO_STAMPS)/finish: FORCE | $(ECO_BUILD)/7_2_route.odb
	$(call stamp,$(ECO_BUILD)/7_2_route.def $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/eco_event_counters.tcl,$(EXTRACT_ARGS) $(LAYOUT_VERSION))

ECO_LAYOUT_ENV = RESULTS=$(ECO_BUILD) ECO_START=$(RESULTS)/6_final.odb ECO_CHANGE=$(ECO_BUILD)/change/itchen_ring_eco.v \
  ECO_REFERENCE=$(ECO_BUILD)/1_synth.v SCAN_EN_FREE=1

$(ECO_BUILD)/7_1_insert.odb: $(ECO_STAMPS)/insert
	$(ECO_LAYOUT_ENV) ECO_STEP=insert $(LAYOUT) flow/eco_event_counters.tcl > $(ECO_BUILD)/7_1_insert.log 2>&1 || { tail -20 $(ECO_BUILD)/7_1_insert.log; exit 1; }

$(ECO_BUILD)/7_2_route.odb: $(ECO_STAMPS)/route
	$(ECO_LAYOUT_ENV) ECO_STEP=route $(LAYOUT) flow/eco_event_counters.tcl > $(ECO_BUILD)/7_2_route.log 2>&1 || { tail -20 $(ECO_BUILD)/7_2_route.log; exit 1; }

$(ECO_BUILD)/6_final.def: $(ECO_STAMPS)/finish
	$(ECO_LAYOUT_ENV) ECO_STEP=finish $(LAYOUT) flow/eco_event_counters.tcl > $(ECO_BUILD)/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/6_final.log; exit 1; }

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def scripts/stream_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_def=$(ECO_BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(abspath $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES))' \
	  -rd gds='$(CELL_GDS_FILES)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r scripts/stream_gds.py > $(ECO_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/6_final_gds.log; exit 1; }

# The stages of the 1.1 flow are not remade in the ECO's folder: its final files come from
# the steps above.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.gds \
  BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' TB_DIR=$(ECO_SRC)/tb MODEL_SRC_DIR=$(ECO_SRC)/model \
  CHECKS=$(ECO_BUILD)/checks SCAN_STITCH_LOG=$(ECO_BUILD)/7_1_insert.log HANDOFF=$(ECO_HANDOFF) \
  VIEWS_DIR=$(ECO_VIEWS) MODEL_DIR=$(ECO_VIEWS) VIEWS_CHECK=$(ECO_BUILD)/views_check

eco-handoff: $(ECO_BUILD)/6_final.gds
	$(ECO_MAKE) handoff

eco-views: $(ECO_BUILD)/6_final.gds
	$(ECO_MAKE) views

eco-own-checks: $(ECO_BUILD)/6_final.gds
	status=0; $(ECO_MAKE) -k own-checks counter-saturation || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	exit $$status

# the ECO's final netlist against the patched RTL, by the own equivalence check
eco-equivalence: $(ECO_BUILD)/6_final.gds
	@rm -rf $(ECO_BUILD)/equivalence
	RTL_FILES='$(ECO_RTL_FILES)' $(EQUIVALENCE) $(ECO_BUILD)/6_final.v $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equivalence

# one own check on the ECO layout, as make eco-check-scan-shift
eco-check-%:
	$(ECO_MAKE) $*

# the window of new cells, about 60 by 20 um around the ring's read data registers
ECO_PICTURE_AREA := 48 18 108 38

eco-picture: doc/layout_eco.png

doc/layout_eco.png: $(ECO_BUILD)/6_final.def flow/picture_eco.tcl scripts/mark_eco_cells.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE=$@ PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	  openroad -no_init -no_splash -exit flow/picture_eco.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
	magick $@ -colors 64 PNG8:$@
	python3 scripts/mark_eco_cells.py --def $(ECO_BUILD)/6_final.def --cells $(ECO_BUILD)/eco_cells.txt \
	  --lef $(SC_LEF_FILES) --area '$(ECO_PICTURE_AREA)' --picture $@

signoff-eco: eco-handoff
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl_eco; status=$$?; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

endif
