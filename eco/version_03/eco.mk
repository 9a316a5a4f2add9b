# Version 03, the APPLY refusal and the ingest mend: a metal-only ECO on the routed database of
# release 2.0. The 2.0 RTL, bench, constraints and layout stay as they are. The patches here
# apply to a copy, and the ECO script edits a copy of the 2.0 database with its spare gates alone.

# The rules stand only in the top make, since the ECO's own steps call the 2.0 rules with
# another BUILD.
ifeq ($(BUILD),build/itchen_frl)

ECO_DIR := eco/version_03
ECO_BUILD := build/eco_version_03
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/bench.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.svh tb/*/*.sv model/*.sv))

.PHONY: eco eco-src eco-synth eco-handoff eco-views eco-own-checks eco-equivalence eco-picture signoff signoff-eco

# patched copy of the RTL, bench and model
eco-src: $(ECO_SRC)/applied

$(ECO_STAMPS)/src: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

# The patched RTL, synthesized with the block's own script and settings, is the reference
# that the ECO netlist is proved equal to.
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' $@


# layout steps on a copy of the 2.0 database, a file after each
ECO_LEFS = $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)
ECO_TIE_NETS := spare_c06_lo spare_c09_lo
ECO_LAYERS := M1,M2,M3,VIA12,VIA23
ECO_ROUTED_LIST := $(ECO_BUILD)/routed_nets.txt
ECO_LAYOUT_ENV = RESULTS=$(ECO_BUILD) ECO_HOLD_DEF=$(ECO_BUILD)/7_2_hold.def ECO_ROUTED_DEF=$(ECO_BUILD)/7_3_scratch.def \
  ECO_FINAL_DEF=$(ECO_BUILD)/6_final.def ECO_ROUTED_LIST=$(ECO_ROUTED_LIST) ECO_TIE_NETS='$(ECO_TIE_NETS)'

eco: $(ECO_BUILD)/6_final.gds

$(ECO_STAMPS)/connect: FORCE | $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.def $(ECO_DIR)/changes.txt $(ECO_DIR)/eco_def.py,$(ECO_TIE_NETS))

$(ECO_BUILD)/7_1_connect.def: $(ECO_STAMPS)/connect
	python3 $(ECO_DIR)/eco_def.py connect $(RESULTS)/6_final.def $@ --changes $(ECO_DIR)/changes.txt \
	  --tie $(ECO_TIE_NETS) --routed-list $(ECO_ROUTED_LIST) --lef $(ECO_LEFS) > $(ECO_BUILD)/7_1_connect.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/7_1_connect.log; exit 1; }
	cat $(ECO_BUILD)/7_1_connect.log

# The changed nets are routed in a scratch session in which every other net is special.
$(ECO_STAMPS)/route: FORCE | $(ECO_BUILD)/7_1_connect.def
	$(call stamp,$(ECO_BUILD)/7_1_connect.def $(ECO_ROUTED_LIST) $(ECO_DIR)/eco_def.py $(ECO_DIR)/route.tcl,$(LAYOUT_VERSION))

$(ECO_BUILD)/7_3_scratch.def: $(ECO_STAMPS)/route
	python3 $(ECO_DIR)/eco_def.py hold $(ECO_BUILD)/7_1_connect.def $(ECO_BUILD)/7_2_hold.def \
	  --routed-list $(ECO_ROUTED_LIST) --lef $(ECO_LEFS) > $(ECO_BUILD)/7_2_hold.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/7_2_hold.log; exit 1; }
	$(ECO_LAYOUT_ENV) ECO_DRC_REPORT=$(ECO_BUILD)/7_3_route_drc.rpt $(LAYOUT) $(ECO_DIR)/route.tcl \
	  > $(ECO_BUILD)/7_3_route.log 2>&1 || { tail -20 $(ECO_BUILD)/7_3_route.log; exit 1; }

# the new wires spliced into the connected DEF, the layers they use, then the database and
# netlist from that DEF
$(ECO_STAMPS)/finish: FORCE | $(ECO_BUILD)/7_3_scratch.def
	$(call stamp,$(RESULTS)/6_final.def $(ECO_BUILD)/7_1_connect.def $(ECO_BUILD)/7_3_scratch.def $(ECO_DIR)/eco_def.py $(ECO_DIR)/finish.tcl,$(ECO_LAYERS) $(LAYOUT_VERSION))

$(ECO_BUILD)/6_final.def: $(ECO_STAMPS)/finish
	python3 $(ECO_DIR)/eco_def.py splice $(ECO_BUILD)/7_1_connect.def $(ECO_BUILD)/7_3_scratch.def $@ \
	  --routed-list $(ECO_ROUTED_LIST)
	python3 $(ECO_DIR)/eco_def.py report $(RESULTS)/6_final.def $@ --output $(ECO_BUILD)/eco_nets.tsv \
	  --allowed $(ECO_LAYERS) --lef $(ECO_LEFS) || { rm -f $@; exit 1; }
	$(ECO_LAYOUT_ENV) ECO_DRC_REPORT=$(ECO_BUILD)/6_final_drc.rpt $(LAYOUT) $(ECO_DIR)/finish.tcl \
	  > $(ECO_BUILD)/6_final.log 2>&1 || { rm -f $@; tail -20 $(ECO_BUILD)/6_final.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/6_final.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def scripts/stream_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_def=$(ECO_BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(abspath $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES))' \
	  -rd gds='$(CELL_GDS_FILES)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r scripts/stream_gds.py > $(ECO_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/6_final_gds.log; exit 1; }

# The stages of the 2.0 flow are not remade in the ECO's folder: its final files come from
# the steps above. The scan chains are those of 2.0, since only gates were taken.
ECO_VIEWS := views/v03
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.gds \
  BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' TB_DIR=$(ECO_SRC)/tb MODEL_SRC_DIR=$(ECO_SRC)/model \
  CHECKS=$(ECO_BUILD)/checks SCAN_STITCH_LOG=$(RESULTS)/3_1_global.log HANDOFF=$(ECO_BUILD)/handoff \
  VIEWS_DIR=$(ECO_VIEWS) VIEWS_CHECK_DIR=$(ECO_BUILD)/views_check \
  SPARE_USED=$(ECO_DIR)/changes.txt

eco-handoff: $(ECO_BUILD)/6_final.gds
	$(ECO_MAKE) handoff

eco-views: $(ECO_BUILD)/6_final.gds
	$(ECO_MAKE) views

eco-own-checks: $(ECO_BUILD)/6_final.gds
	status=0; $(ECO_MAKE) -k own-checks || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	exit $$status

# the ECO's final netlist against the patched RTL, by the own equivalence check, with the
# patched synthesis's stages as hints
eco-equivalence: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v
	@rm -rf $(ECO_BUILD)/equivalence
	RTL_FILES='$(ECO_RTL_FILES)' $(EQUIVALENCE) $(ECO_BUILD)/6_final.v $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equivalence

# one own check on the ECO layout, as make eco-check-scan-shift SPEED_GRADE=1250
eco-check-%: $(ECO_SRC)/applied
	$(ECO_MAKE) SPEED_GRADE=$(SPEED_GRADE) $*

# Two windows of the change, each boxed on the whole layout, whose die outline lies from 28
# to 770 and 30 to 600 pixels, and drawn beside it, north above south: 24 by 24 um round
# cluster c09 and the ingest tracker, and 20 by 20 um round cluster c06 and the ring's
# address decode.
ECO_PICTURE_AREAS := 56,100,80,124 68,24,88,44
ECO_PICTURE_BOXES := 271,64:376,167 324,410:411,496

eco-picture: doc/layout_eco_v03.png

doc/layout_eco_v03.png: $(ECO_BUILD)/6_final.def flow/picture.tcl flow/picture_eco.tcl $(ECO_DIR)/eco_def.py
	cut -f1 $(ECO_BUILD)/eco_nets.tsv | tail -n +2 > $(ECO_BUILD)/picture_nets.txt
	python3 $(ECO_DIR)/eco_def.py picture $(ECO_BUILD)/6_final.def $(ECO_BUILD)/picture.def --routed-list $(ECO_BUILD)/picture_nets.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE=$(ECO_BUILD)/picture_full.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
	windows=; for area in $(ECO_PICTURE_AREAS); do \
	  window=$(ECO_BUILD)/picture_window_$$area.png; windows="$$windows $$window"; \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/picture.def PICTURE=$$window PICTURE_AREA="$$(echo $$area | tr , ' ')" \
	    openroad -no_init -no_splash -exit flow/picture_eco.tcl >> $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }; \
	done; \
	draw=; for box in $(ECO_PICTURE_BOXES); do draw="$$draw rectangle $$(echo $$box | tr : ' ')"; done; \
	magick $(ECO_BUILD)/picture_full.png -fill none -stroke white -strokewidth 2 -draw "$$draw" \
	  \( $$windows -resize x315 -append \) +append -colors 64 PNG8:$@

ECO_CONFIG := signoff/itchen_frl_eco.toml
ECO_GRADE_CONFIG := signoff/itchen_frl_1250_eco.toml

# release 2.2: the 2.0 database, the ECO on it, both ECO configurations and the own checks
# on the ECO layout; SIGNOFF_FLAGS=--release gives the release bars. The configurations read
# the patched sources (bench, model, RTL) and the patched synthesis as well as the layout.
signoff: signoff-eco

signoff-eco: eco-handoff eco-src eco-synth
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl_eco; status=$$?; \
	signoff run $(ECO_GRADE_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out build/signoff/itchen_frl_1250_eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

endif
