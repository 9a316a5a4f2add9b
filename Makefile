# Itchen-FRL implementation flow
DESIGN_TOP := itchen_frl
NUM_SLICES ?= 10
# The layout repeats exactly only at one thread count, so every stage runs on eight.
override THREADS := 8
# core clock grade in MHz, 1125 or 1250, read by the constraints
SPEED_GRADE ?= 1250
BUILD ?= build/itchen_frl
RESULTS := $(BUILD)
STAMPS := $(BUILD)/stamps

include tools/tools.mk

.PHONY: all synth floorplan place global_place cts global_route route final picture timing ci-flow equivalence clean FORCE
all: final timing picture ci-flow equivalence

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT SLVT
liberty_set = $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
  SIMPLE_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib)
SLOW_LIB_FILES := $(foreach vt,$(VT_LIST),$(call liberty_set,$(vt),SS))
FAST_LIB_FILES := $(foreach vt,$(VT_LIST),$(call liberty_set,$(vt),FF))
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF_FILES := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF_FILES := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin, and the scan flops and clock gates come only from the flow and the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TAP_CELL := TAPCELL_ASAP7_75t_L

# design
RTL_PACKAGE := rtl/itchen_frl_pkg.sv
# The macros' behavioural models stay out, since synthesis takes the macros from Liberty.
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv rtl/wrappers/*.sv)))
SYNTH_SDC ?= constraints/func48.sdc
FLOW_SDC ?= constraints/func48.sdc
MODES := func48 func24 shift
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# scan
SCAN_CHAINS := 8
SCAN_EXCLUDE ?=

EQUIVALENCE_WALL_S := 3600

# layout: the block's own outline, or LAYOUT_NAME=compact for the compact derivative, each
# with its settings file and the pin commands that it names
LAYOUT_NAME ?= block
LAYOUT_SETTINGS := flow/layouts/$(LAYOUT_NAME).tcl
LAYOUT_PINS := flow/$(shell sed -n 's/^set pins_script //p' $(LAYOUT_SETTINGS))

export DESIGN_TOP NUM_SLICES THREADS PLATFORM_DIR TECH_LEF SC_LEF_FILES MACRO_LEF_FILES MACRO_LIB_FILES FAST_LIB_FILES MODES
export SPEED_GRADE DONT_USE_CELLS TAP_CELL RTL_FILES SYNTH_SDC FLOW_SDC SCAN_CHAINS SCAN_EXCLUDE EQUIVALENCE_WALL_S
export LAYOUT_SETTINGS
export LIB_FILES := $(SLOW_LIB_FILES)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SDC_HELPER_DIR := /opt/signoff
export FLOW_DIR := $(CURDIR)/flow
export RESULTS

# A stage runs again only when the hash of its inputs and settings changes; the stamp keeps its
# date otherwise, so a touched file alone redoes nothing. Only contents count, not paths, so a
# copied build folder is still current.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
synth: $(RESULTS)/1_synth.v

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl,$(NUM_SLICES) $(LIB_FILES) $(DONT_USE_CELLS) $(SPEED_GRADE) $(SYNTH_VERSION))

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(RESULTS)/synth
	SYNTH_DIR=$(RESULTS)/synth $(SYNTHESIZE) > $(RESULTS)/1_synth.log 2>&1 || { tail -20 $(RESULTS)/1_synth.log; exit 1; }
	cp $(RESULTS)/synth/$(DESIGN_TOP).v $@

# floorplan, scan flops and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: FORCE | $(RESULTS)/1_synth.v
	$(call stamp,$(RESULTS)/1_synth.v $(CONSTRAINT_FILES) flow/setup.tcl flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_PINS) flow/scan.tcl flow/pdn.tcl,$(SCAN_EXCLUDE) $(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	NETLIST=$(RESULTS)/1_synth.v SCAN_EN_FREE=1 $(LAYOUT) flow/floorplan.tcl > $(RESULTS)/2_floorplan.log 2>&1 || { tail -20 $(RESULTS)/2_floorplan.log; exit 1; }

# placement: global, chains, global again, then detailed
global_place: $(RESULTS)/3_1_global.odb
place: $(RESULTS)/3_2_detail.odb

$(STAMPS)/global_place: FORCE | $(RESULTS)/2_floorplan.odb
	$(call stamp,$(RESULTS)/2_floorplan.def $(CONSTRAINT_FILES) flow/setup.tcl flow/global_place.tcl $(LAYOUT_SETTINGS) flow/scan.tcl flow/spares.tcl,$(SCAN_CHAINS) $(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/3_1_global.odb: $(STAMPS)/global_place
	SCAN_EN_FREE=1 $(LAYOUT) flow/global_place.tcl > $(RESULTS)/3_1_global.log 2>&1 || { tail -20 $(RESULTS)/3_1_global.log; exit 1; }

$(STAMPS)/place: FORCE | $(RESULTS)/3_1_global.odb
	$(call stamp,$(RESULTS)/3_1_global.def $(CONSTRAINT_FILES) flow/setup.tcl flow/detail_place.tcl,$(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/3_2_detail.odb: $(STAMPS)/place
	SCAN_EN_FREE=1 $(LAYOUT) flow/detail_place.tcl > $(RESULTS)/3_2_detail.log 2>&1 || { tail -20 $(RESULTS)/3_2_detail.log; exit 1; }

# clock trees, then setup and hold repair in every mode at both corners
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/tree: FORCE | $(RESULTS)/3_2_detail.odb
	$(call stamp,$(RESULTS)/3_2_detail.def $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/cts.tcl flow/macro_clocks.tcl flow/scan_clock.tcl $(LAYOUT_SETTINGS),$(CTS_ARGS) $(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/4_1_tree.odb: $(STAMPS)/tree
	SCAN_EN_FREE=1 $(LAYOUT) flow/cts.tcl > $(RESULTS)/4_1_tree.log 2>&1 || { tail -20 $(RESULTS)/4_1_tree.log; exit 1; }

$(STAMPS)/cts: FORCE | $(RESULTS)/4_1_tree.odb
	$(call stamp,$(RESULTS)/4_1_tree.def $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/cts_repair.tcl,$(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	SCAN_EN_FREE=1 $(LAYOUT) flow/cts_repair.tcl > $(RESULTS)/4_cts.log 2>&1 || { tail -20 $(RESULTS)/4_cts.log; exit 1; }

# global route, with repair on its estimates
global_route: $(RESULTS)/5_1_grt.odb

$(STAMPS)/global_route: FORCE | $(RESULTS)/4_cts.odb
	$(call stamp,$(RESULTS)/4_cts.def $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/global_route.tcl,$(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route
	SCAN_EN_FREE=1 $(LAYOUT) flow/global_route.tcl > $(RESULTS)/5_1_grt.log 2>&1 || { tail -20 $(RESULTS)/5_1_grt.log; exit 1; }

# detailed route
route: $(RESULTS)/5_2_route.odb

$(STAMPS)/route: FORCE | $(RESULTS)/5_1_grt.odb
	$(call stamp,$(RESULTS)/5_1_grt.def $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/detail_route.tcl,$(EXTRACT_ARGS) $(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/5_2_route.odb: $(STAMPS)/route
	SCAN_EN_FREE=1 $(LAYOUT) flow/detail_route.tcl > $(RESULTS)/5_2_route.log 2>&1 || { tail -20 $(RESULTS)/5_2_route.log; exit 1; }

# repair on the routed wires, fill, the final database, DEF and netlist, then the GDS merged
# by KLayout
final: $(RESULTS)/6_final.gds

$(STAMPS)/final: FORCE | $(RESULTS)/5_2_route.odb
	$(call stamp,$(RESULTS)/5_2_route.def $(CONSTRAINT_FILES) flow/setup.tcl flow/scenes.tcl flow/eco.tcl,$(EXTRACT_ARGS) $(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/6_final.def: $(STAMPS)/final
	SCAN_EN_FREE=1 $(LAYOUT) flow/eco.tcl > $(RESULTS)/6_final.log 2>&1 || { tail -20 $(RESULTS)/6_final.log; exit 1; }

# The cells' GDS, and no GDS for the register files, whose LEF alone stands for them.
CELL_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeregfile.*

$(STAMPS)/gds: FORCE | $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.def scripts/stream_gds.py,$(CELL_GDS_FILES) $(GDS_ALLOW_EMPTY))

$(RESULTS)/6_final.gds: $(STAMPS)/gds
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_def=$(RESULTS)/6_final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(abspath $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES))' \
	  -rd gds='$(CELL_GDS_FILES)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r scripts/stream_gds.py > $(RESULTS)/6_final_gds.log 2>&1 || { tail -20 $(RESULTS)/6_final_gds.log; exit 1; }

# placed timing in every mode at the slow corner
timing: $(foreach mode,$(MODES),$(RESULTS)/reports/3_placed_$(mode).rpt)
.SECONDARY: $(foreach mode,$(MODES),$(STAMPS)/timing_$(mode))

$(STAMPS)/timing_%: FORCE | $(RESULTS)/3_2_detail.odb
	$(call stamp,$(RESULTS)/3_2_detail.def $(CONSTRAINT_FILES) flow/setup.tcl flow/timing.tcl,$* $(SPEED_GRADE) $(LAYOUT_VERSION))

$(RESULTS)/reports/3_placed_%.rpt: $(STAMPS)/timing_%
	@mkdir -p $(@D)
	MODE=$* STAGE=3_2_detail $(LAYOUT) flow/timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

# layout picture, drawn by OpenROAD from the final DEF and cut to 64 colours
picture: doc/layout.png

$(STAMPS)/picture: FORCE | $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.def flow/picture.tcl,)

doc/layout.png: $(STAMPS)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1 || { tail -20 $(RESULTS)/picture.log; exit 1; }
	magick $@ -colors 64 PNG8:$@

# continuous integration: the flow through global placement and its checks, spare cells included
ci-flow: $(RESULTS)/3_1_global.odb
	@status=0; for mode in $(MODES) grid; do \
	  stage=3_1_global; [ $$mode = grid ] && stage=2_floorplan; \
	  MODE=$$mode STAGE=$$stage $(LAYOUT) flow/checks.tcl > $(RESULTS)/checks_$$mode.log 2>&1 || status=1; \
	  grep '^check:' $(RESULTS)/checks_$$mode.log || { echo "check: $$mode did not run"; status=1; }; \
	done; exit $$status
	python3 scripts/check_floorplan.py --global $(RESULTS)/3_1_global.def $(RESULTS)/2_floorplan.log
	python3 scripts/check_spares.py $(RESULTS)/3_1_global.def --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES)

# the last netlist of the continuous-integration flow against the RTL
EQUIVALENCE_NETLIST ?= $(RESULTS)/3_1_global.v
EQUIVALENCE_DIR ?= $(RESULTS)/equivalence

equivalence: $(RESULTS)/3_1_global.odb
	@rm -rf $(EQUIVALENCE_DIR)
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(RESULTS)/synth/stages $(EQUIVALENCE_DIR)

clean:
	rm -rf $(BUILD)

FORCE:

# own checks, last because they read the settings above
include tools/checks.mk

# landing checks
include ci.mk

# timing analysis records
include reports.mk

# the metal-only ECO of version 03 on the 2.0 database
include eco/version_03/eco.mk


# the compact derivative of release 3.0, which reads the ECO's patched sources
include compact.mk
