# Layout flow

PNR ?= openroad
PNR_FLAGS ?= -no_init -no_splash -exit
PICTURE_TOOL ?= openroad
EXTRACT_TOOL ?= openroad -no_init -no_splash -exit
FLOW_THREADS ?= 8
# The derivative was closed at four threads, and a layout repeats exactly
# only at the thread count that made it.
FLOW_THREADS_nile_idm_column := 4
FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/stage.sh
FLOW_STAMP ?= scripts/stamp.sh

CHAN_PNR := build/nile_chan/pnr
TOP_PNR := build/nile_idm/pnr
COLUMN_PNR := build/nile_idm_column/pnr
CHAN_VIEWS := build/nile_chan/views
CHAN_FINAL := build/nile_chan/final
TOP_FINAL := build/nile_idm/final
COLUMN_FINAL := build/nile_idm_column/final
CHAN_LAST_NETLIST := $(CHAN_PNR)/7_global_place.v

# The module that a level lays out, where it differs from the level's name
# The column derivative lays out the top's synthesized netlist.
FLOW_DESIGN_nile_idm_column := nile_idm
flow_design = $(or $(FLOW_DESIGN_$(1)),$(1))
flow_netlist = build/$(call flow_design,$(1))/synth/$(call flow_design,$(1)).v

# Hooks for tool-specific commands, as FLOW_HOOK_<STAGE>=FILE words
FLOW_HOOKS ?=

.PHONY: place-chan place-top place-column floorplan-check picture-chan picture-top chan-views views-chan \
	route-chan route-top route-column final-chan final-top final-column layout-chan layout-top layout-column \
	eco-chan eco-top eco-column picture-column floorplan-check-column-bad

place-chan: $(CHAN_PNR)/7_global_place.odb
place-top: $(TOP_PNR)/7_global_place.odb
place-column: $(COLUMN_PNR)/7_global_place.odb

# Run one stage of one level
# A stage runs again only when the content of one of its inputs has changed.
# Every stage reads the level's constraints, so each takes them as an input.
# $(1) level, $(2) stage, $(3) the files that the stage starts from
define flow_stage
build/$(1)/pnr/$(2).odb: flow/$(2).tcl $(3) constraints/$(1).sdc $(FLOW_COMMON) $(wildcard flow/$(1)/*.tcl) $$(FLOW_EXTRA_$(1))
	@$(FLOW_STAMP) build/$(1)/pnr/logs/$(2).stamp --in $$^ --out $$@ -- \
	  env FLOW_LEVEL=$(1) FLOW_RESULTS=build/$(1)/pnr FLOW_FINAL=build/$(1)/final FLOW_THREADS=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) \
	  FLOW_DESIGN=$(call flow_design,$(1)) FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_SDC=constraints/$(1).sdc \
	  FLOW_BLOCK_VIEWS="$$(FLOW_BLOCK_VIEWS_$(1))" FLOW_CORNERS="$$(FLOW_CORNERS_$(2))" $(FLOW_HOOKS) \
	  FLOW_ECO_PARASITICS=$$(FLOW_ECO_RUN_$(1))/parasitics FLOW_EXTRACT_TOOL="$(EXTRACT_TOOL)" \
	  FLOW_TOOL="$(PNR) $(PNR_FLAGS)" flow/stage.sh $(1) $(2)
endef

# Chain the stages of a level, the first from the synthesized netlist
define flow_level
$(call flow_stage,$(1),1_floorplan,$(call flow_netlist,$(1)) constraints/$(1).sdc)
$(call flow_stage,$(1),2_pdn,build/$(1)/pnr/1_floorplan.odb)
$(call flow_stage,$(1),3_taps,build/$(1)/pnr/2_pdn.odb)
$(call flow_stage,$(1),4_rules,build/$(1)/pnr/3_taps.odb)
$(call flow_stage,$(1),5_scan_swap,build/$(1)/pnr/4_rules.odb)
$(call flow_stage,$(1),6_scan_stitch,build/$(1)/pnr/5_scan_swap.odb)
$(call flow_stage,$(1),7_global_place,build/$(1)/pnr/6_scan_stitch.odb)
$(call flow_stage,$(1),8_detail_place,build/$(1)/pnr/7_global_place.odb)
$(call flow_stage,$(1),9_clock_tree,build/$(1)/pnr/8_detail_place.odb)
$(call flow_stage,$(1),10_global_route,build/$(1)/pnr/9_clock_tree.odb)
$(call flow_stage,$(1),11_detail_route,build/$(1)/pnr/10_global_route.odb)
$(call flow_stage,$(1),12_final,build/$(1)/pnr/11_detail_route.odb)
$(call flow_stage,$(1),13_eco,build/$(1)/pnr/12_final.odb $$(wildcard $$(FLOW_ECO_RUN_$(1))/parasitics/*.spef) scripts/hold_ends.tcl flow/extract.tcl $$(wildcard constraints/$(1).*.sdc))
endef

# Time the stages from the clock tree on at the slow and fast corners
FLOW_CORNERS_9_clock_tree = SS FF
FLOW_CORNERS_10_global_route = SS FF
FLOW_CORNERS_11_detail_route = SS FF
FLOW_CORNERS_12_final = SS FF
FLOW_CORNERS_13_eco = SS FF

# Take the final layout from the fill stage, or with FLOW_LAST_<level>=13_eco
# from the ECO on the parasitics of a sign-off run
FLOW_LAST_nile_chan ?= 12_final
FLOW_LAST_nile_idm ?= 12_final
FLOW_LAST_nile_idm_column ?= 12_final
FLOW_ECO_RUN_nile_chan ?= build/signoff/nile_chan
FLOW_ECO_RUN_nile_idm ?= build/signoff/nile_idm
FLOW_ECO_RUN_nile_idm_column ?= build/signoff/nile_idm_column

# The top places the partition from its final abstract and timing views
# The view's name holds %s for the corner.
FLOW_BLOCK_VIEWS_nile_idm = $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_%s.lib
FLOW_EXTRA_nile_idm = $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_ss.lib $(CHAN_VIEWS)/nile_chan_ff.lib constraints/nile_idm.func.sdc flow/nile_idm/pins.tsv
# The derivative's constraints source the top's
FLOW_BLOCK_VIEWS_nile_idm_column = $(FLOW_BLOCK_VIEWS_nile_idm)
FLOW_EXTRA_nile_idm_column = $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_ss.lib $(CHAN_VIEWS)/nile_chan_ff.lib \
  constraints/nile_idm.sdc constraints/nile_idm.func.sdc constraints/nile_idm.shift.sdc constraints/nile_idm_column.func.sdc \
  flow/nile_idm/settings.tcl

$(eval $(call flow_level,nile_chan))
$(eval $(call flow_level,nile_idm))
$(eval $(call flow_level,nile_idm_column))

$(CHAN_PNR)/7_global_place.v: $(CHAN_PNR)/7_global_place.odb

# Route each level
route-chan: $(CHAN_PNR)/11_detail_route.odb
route-top: $(TOP_PNR)/11_detail_route.odb
route-column: $(COLUMN_PNR)/11_detail_route.odb

# Stream each final level to GDS
# The fakeregfile and fakeram macros have no layout and stay empty cells. The
# top takes in the partition's GDS.
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_KIT_LEF := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
FLOW_KIT_GDS := $(foreach flavor,R L SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
FLOW_MACRO_LEF_nile_chan := $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(FLOW_KIT)/lef/$(macro).lef)
FLOW_MACRO_LEF_nile_idm := $(FLOW_KIT)/lef/fakeregfile_128x64.lef $(CHAN_VIEWS)/nile_chan.lef
FLOW_BLOCK_GDS_nile_idm := $(CHAN_FINAL)/nile_chan.gds
FLOW_MACRO_LEF_nile_idm_column := $(FLOW_MACRO_LEF_nile_idm)
FLOW_BLOCK_GDS_nile_idm_column := $(FLOW_BLOCK_GDS_nile_idm)
FLOW_GDS_EMPTY := fake.*
PYTHON_EXE ?= python3

define flow_final
build/$(1)/final/$(1).def build/$(1)/final/$(1).v: build/$(1)/pnr/$$(FLOW_LAST_$(1)).odb
	@test -f $$@

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def flow/gds.py $$(FLOW_BLOCK_GDS_$(1))
	@$(FLOW_STAMP) build/$(1)/final/gds.stamp --in $$^ --out $$@ -- \
	  $(PYTHON_EXE) flow/gds.py --def build/$(1)/final/$(1).def --out $$@ \
	    --tech $(FLOW_KIT)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(FLOW_KIT_LEF) $(FLOW_MACRO_LEF_$(1))) \
	    $(addprefix --gds ,$(FLOW_KIT_GDS) $(FLOW_BLOCK_GDS_$(1))) \
	    --allow-empty '$(FLOW_GDS_EMPTY)'
endef

$(eval $(call flow_final,nile_chan))
$(eval $(call flow_final,nile_idm))
$(eval $(call flow_final,nile_idm_column))

final-chan: $(CHAN_FINAL)/nile_chan.gds doc/images/nile_chan_final.png
final-top: $(TOP_FINAL)/nile_idm.gds doc/images/nile_idm_final.png
layout-chan: final-chan views-chan
layout-top: final-top
final-column: $(COLUMN_FINAL)/nile_idm_column.gds doc/images/nile_idm_column_final.png
layout-column: final-column

# Repair the last violations on the routed layout from sign-off's parasitics
eco-chan:
	$(MAKE) FLOW_LAST_nile_chan=13_eco final-chan views-chan

eco-top:
	$(MAKE) FLOW_LAST_nile_idm=13_eco final-top

eco-column:
	$(MAKE) FLOW_LAST_nile_idm_column=13_eco final-column

# Write the partition's abstract and a timing view of each corner
# Each corner is written in a session of its own.
views-chan: $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_ss.lib $(CHAN_VIEWS)/nile_chan_tt.lib $(CHAN_VIEWS)/nile_chan_ff.lib
chan-views: views-chan

$(CHAN_VIEWS)/nile_chan.lef: $(CHAN_VIEWS)/nile_chan_ss.lib

$(CHAN_VIEWS)/nile_chan_%.lib: $(CHAN_PNR)/$(FLOW_LAST_nile_chan).odb flow/views.tcl constraints/nile_chan.views.sdc constraints/nile_chan.sdc $(FLOW_COMMON)
	@mkdir -p $(CHAN_VIEWS) $(CHAN_PNR)/logs
	@$(FLOW_STAMP) $(CHAN_VIEWS)/nile_chan_$*.stamp --in $^ --out $@ -- \
	  env FLOW_LEVEL=nile_chan FLOW_RESULTS=$(CHAN_PNR) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_SDC=constraints/nile_chan.views.sdc FLOW_VIEWS=$(CHAN_VIEWS) FLOW_VIEWS_STAGE=$(FLOW_LAST_nile_chan) \
	  FLOW_CORNERS=$(shell echo $* | tr a-z A-Z) FLOW_VIEWS_LEF=$(filter ss,$*) \
	  $(PNR) $(PNR_FLAGS) -log $(CHAN_PNR)/logs/views_$*.log flow/views.tcl > /dev/null

# Draw each level placed and final
picture-chan: doc/images/nile_chan_placed.png
picture-top: doc/images/nile_idm_placed.png
picture-column: doc/images/nile_idm_column_placed.png

doc/images/%_placed.png: build/%/pnr/7_global_place.odb flow/picture.tcl
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_RESULTS=build/$*/pnr FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_PICTURE_STAGE=7_global_place FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$*)" \
	  $(PICTURE_TOOL) -no_init -no_splash -exit -log build/$*/pnr/logs/picture.log flow/picture.tcl > /dev/null
	cp build/$*/pnr/$*.png $@

.SECONDEXPANSION:
doc/images/%_final.png: build/%/pnr/$$(FLOW_LAST_$$*).odb flow/picture.tcl
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_RESULTS=build/$*/pnr FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_PICTURE_STAGE=$(FLOW_LAST_$*) FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$*)" \
	  $(PICTURE_TOOL) -no_init -no_splash -exit -log build/$*/pnr/logs/picture_final.log flow/picture.tcl > /dev/null
	cp build/$*/pnr/$*.png $@

# Hold the placed levels to the floorplan and scan targets
CHECK_TOOL ?= openroad
FLOORPLAN_CHECK_LEVELS ?= nile_chan nile_idm_column

floorplan-check: $(addprefix floorplan-check-,$(FLOORPLAN_CHECK_LEVELS)) floorplan-check-column-bad

floorplan-check-%: build/%/pnr/7_global_place.odb
	env FLOW_LEVEL=$* FLOW_RESULTS=build/$*/pnr FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$*)" \
	  $(CHECK_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The derivative's check on a copy of its placed layout 0.96 um taller than the
# slot, which must fail on the outline
FLOORPLAN_BAD_DIR := build/checks/floorplan_bad

floorplan-check-column-bad: $(COLUMN_PNR)/7_global_place.odb
	@rm -rf $(FLOORPLAN_BAD_DIR); mkdir -p $(FLOORPLAN_BAD_DIR)
	@awk '$$1 == "DIEAREA" {$$8 = 380160; moved++} {print} END {if (moved != 1) exit 1}' \
	  $(COLUMN_PNR)/7_global_place.def > $(FLOORPLAN_BAD_DIR)/7_global_place.def \
	  || { echo "floorplan-check-column-bad: FAIL, no die area to change"; exit 1; }
	@if env FLOW_LEVEL=nile_idm_column FLOW_RESULTS=$(FLOORPLAN_BAD_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm_column)" \
	    $(CHECK_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/check.log 2>&1; then \
	  echo "floorplan-check-column-bad: FAIL, a die 380.16 um tall passed"; exit 1; fi
	@grep "FAIL  outline" $(FLOORPLAN_BAD_DIR)/check.log | sed "s/^ */floorplan-check-column-bad: caught, /"
