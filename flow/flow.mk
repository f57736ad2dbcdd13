# Layout flow, floorplan through global placement

PNR ?= openroad
PNR_FLAGS ?= -no_init -no_splash -exit
PICTURE_TOOL ?= openroad
FLOW_THREADS ?= 8
FLOW_COMMON := $(wildcard flow/common/*.tcl)

CHAN_PNR := build/nile_chan/pnr
TOP_PNR := build/nile_idm/pnr
CHAN_VIEWS := $(CHAN_PNR)/views
CHAN_LAST_NETLIST := $(CHAN_PNR)/7_global_place.v

# Hooks for tool-specific commands, as FLOW_HOOK_<STAGE>=FILE words
FLOW_HOOKS ?=

.PHONY: place-chan place-top floorplan-check picture-chan picture-top chan-views

place-chan: $(CHAN_PNR)/7_global_place.odb
place-top: $(TOP_PNR)/7_global_place.odb

# Run one stage of one level
# $(1) level, $(2) stage, $(3) the file that the stage starts from
define flow_stage
build/$(1)/pnr/$(2).odb: flow/$(2).tcl $(3) $(FLOW_COMMON) $(wildcard flow/$(1)/*.tcl) $$(FLOW_EXTRA_$(1))
	@mkdir -p build/$(1)/pnr/logs
	@echo "flow: $(1) $(2)"
	@start=$$$$(date +%s); \
	env FLOW_LEVEL=$(1) FLOW_RESULTS=build/$(1)/pnr FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_NETLIST=build/$(1)/synth/$(1).v FLOW_SDC=constraints/$(1).sdc \
	  FLOW_BLOCK_VIEWS="$$(FLOW_BLOCK_VIEWS_$(1))" $(FLOW_HOOKS) \
	  $(PNR) $(PNR_FLAGS) -log build/$(1)/pnr/logs/$(2).log flow/$(2).tcl > /dev/null \
	  || { tail -20 build/$(1)/pnr/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" > build/$(1)/pnr/logs/$(2).time; \
	cat build/$(1)/pnr/logs/$(2).time
endef

# Chain the stages of a level, the first from the synthesized netlist
define flow_level
$(call flow_stage,$(1),1_floorplan,build/$(1)/synth/$(1).v constraints/$(1).sdc)
$(call flow_stage,$(1),2_pdn,build/$(1)/pnr/1_floorplan.odb)
$(call flow_stage,$(1),3_taps,build/$(1)/pnr/2_pdn.odb)
$(call flow_stage,$(1),4_rules,build/$(1)/pnr/3_taps.odb)
$(call flow_stage,$(1),5_scan_swap,build/$(1)/pnr/4_rules.odb)
$(call flow_stage,$(1),6_scan_stitch,build/$(1)/pnr/5_scan_swap.odb)
$(call flow_stage,$(1),7_global_place,build/$(1)/pnr/6_scan_stitch.odb)
endef

# The top places the partition from its abstract and timing view
FLOW_BLOCK_VIEWS_nile_idm = $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_SS.lib
FLOW_EXTRA_nile_idm = $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_SS.lib

$(eval $(call flow_level,nile_chan))
$(eval $(call flow_level,nile_idm))

$(CHAN_PNR)/7_global_place.v: $(CHAN_PNR)/7_global_place.odb

# Write the partition's abstract and slow-corner timing view from its placement
chan-views: $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_SS.lib

$(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_SS.lib &: $(CHAN_PNR)/7_global_place.odb flow/views.tcl constraints/nile_chan.views.sdc
	@mkdir -p $(CHAN_VIEWS)
	@echo "flow: nile_chan views"
	env FLOW_LEVEL=nile_chan FLOW_RESULTS=$(CHAN_PNR) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_SDC=constraints/nile_chan.views.sdc FLOW_VIEWS=$(CHAN_VIEWS) FLOW_CORNER=SS \
	  $(PNR) $(PNR_FLAGS) -log $(CHAN_PNR)/logs/views.log flow/views.tcl > /dev/null

# Draw each placed level
picture-chan: doc/images/nile_chan_placed.png
picture-top: doc/images/nile_idm_placed.png

doc/images/%_placed.png: build/%/pnr/7_global_place.odb flow/picture.tcl
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_RESULTS=build/$*/pnr FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_PICTURE_STAGE=7_global_place FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$*)" \
	  $(PICTURE_TOOL) -no_init -no_splash -exit -log build/$*/pnr/logs/picture.log flow/picture.tcl > /dev/null
	cp build/$*/pnr/$*.png $@

# Hold the placed levels to the floorplan and scan targets
CHECK_TOOL ?= openroad
FLOORPLAN_CHECK_LEVELS ?= nile_chan

floorplan-check: $(addprefix floorplan-check-,$(FLOORPLAN_CHECK_LEVELS))

floorplan-check-%: build/%/pnr/7_global_place.odb
	env FLOW_LEVEL=$* FLOW_RESULTS=build/$*/pnr FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$*)" \
	  $(CHECK_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl
