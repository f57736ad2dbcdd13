# Release 1.4: metal-only change on the routed release 1.3 top

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR := build/nile_idm_eco/pnr
ECO_FINAL := build/nile_idm_eco/final
ECO_START := $(TOP_PNR)/12_final.odb
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

# A fault of the sign-off configuration adds one patch after the release's own
ECO_EXTRA_PATCH ?=

.PHONY: eco-source synth-eco

# Apply the release 1.4 patches to a copy of the frozen sources
eco-source: $(ECO_SOURCE)/source.stamp

$(ECO_SOURCE)/source.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $(ECO_DIR)/source.hash --in rtl tb model $(ECO_PATCHES) $(ECO_EXTRA_PATCH) --out $@ -- bash -c \
	  'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model $(ECO_SOURCE)/ && \
	   for patch in $(ECO_PATCHES) $(ECO_EXTRA_PATCH); do echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch; done && \
	   touch $@'

# Synthesize the patched top
synth-eco: $(ECO_SYNTH)/nile_idm.v

$(ECO_SYNTH)/nile_idm.v: $(ECO_SOURCE)/source.stamp
	$(call synth_step,nile_idm,$(ECO_SYNTH),nile_idm,$(ECO_RTL),$(TOP_MACROS),none,nile_chan,none)

# Layout stages on the routed 1.3 top
ECO_SCRIPTS := flow/eco/settings.tcl $(FLOW_COMMON) $(wildcard flow/nile_idm/*.tcl)
ECO_SPARES := $(TOP_PNR)/spares.tsv

# Run one stage of the change
# $(1) stage, $(2) script, $(3) the files that the stage starts from
define eco_stage
$(ECO_PNR)/$(1).odb: flow/eco/$(2).tcl $(3) $(ECO_SCRIPTS) $(FLOW_EXTRA_nile_idm)
	@mkdir -p $(ECO_PNR)/logs
	@$(FLOW_STAMP) $(ECO_PNR)/logs/$(1).stamp --in $$^ --out $$@ -- bash -c \
	  'echo "flow: nile_idm_eco $(1)"; start=$$$$(date +%s); \
	   env FLOW_LEVEL=nile_idm FLOW_RESULTS=$(ECO_PNR) FLOW_FINAL=$(ECO_FINAL) FLOW_THREADS=$(FLOW_THREADS) \
	     FLOW_SDC=constraints/nile_idm.sdc FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm)" FLOW_CORNERS="SS FF" \
	     FLOW_ECO_START=$(ECO_START) FLOW_ECO_SPARES=$(ECO_SPARES) \
	     $(PNR) $(PNR_FLAGS) -log $(ECO_PNR)/logs/$(1).log flow/eco/$(2).tcl > /dev/null \
	     || { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }; \
	   echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_PNR)/logs/$(1).time'
endef

$(eval $(call eco_stage,14_eco_connect,connect,$(ECO_START) $(ECO_SPARES)))

# Drop the wiring of pins that left their nets
ECO_LAYERS := $(shell sed -n 's/^set eco_layers //p' flow/eco/settings.tcl)
ECO_TECH_LEF := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef

$(ECO_PNR)/15_eco_prune.def: $(ECO_PNR)/14_eco_connect.odb scripts/eco_wires.py
	@$(FLOW_STAMP) $(ECO_PNR)/logs/15_eco_prune.stamp --in $^ --out $@ -- \
	  python3 scripts/eco_wires.py prune --def $(ECO_PNR)/14_eco_connect.def --tech $(ECO_TECH_LEF) \
	    --pins $(ECO_PNR)/eco_pins.tsv --layers $(ECO_LAYERS) --out $@ --anchors $(ECO_PNR)/eco_anchors.tsv \
	    --routed $(ECO_PNR)/eco_routed.txt

# Route the edited nets in a session of their own, then splice their wiring in
$(ECO_PNR)/15_eco_route.scratch.def: flow/eco/route.tcl $(ECO_PNR)/15_eco_prune.def $(ECO_SCRIPTS)
	@$(FLOW_STAMP) $(ECO_PNR)/logs/15_eco_route.stamp --in $^ --out $@ -- bash -c \
	  'echo "flow: nile_idm_eco 15_eco_route"; start=$$(date +%s); \
	   env FLOW_LEVEL=nile_idm FLOW_RESULTS=$(ECO_PNR) FLOW_THREADS=$(FLOW_THREADS) \
	     FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm)" \
	     $(PNR) $(PNR_FLAGS) -log $(ECO_PNR)/logs/15_eco_route.log flow/eco/route.tcl > /dev/null \
	     || { tail -20 $(ECO_PNR)/logs/15_eco_route.log; exit 1; }; \
	   echo "15_eco_route $$(( $$(date +%s) - start )) s" | tee $(ECO_PNR)/logs/15_eco_route.time'

$(ECO_PNR)/15_eco_route.def: $(ECO_PNR)/15_eco_route.scratch.def $(ECO_PNR)/15_eco_prune.def scripts/eco_wires.py
	@$(FLOW_STAMP) $(ECO_PNR)/logs/15_eco_splice.stamp --in $^ --out $@ -- \
	  python3 scripts/eco_wires.py splice --def $(ECO_PNR)/15_eco_prune.def --routed $< \
	    --nets $(ECO_PNR)/eco_nets.txt --tech $(ECO_TECH_LEF) --anchors $(ECO_PNR)/eco_anchors.tsv --out $@

$(eval $(call eco_stage,16_eco_final,final,$(ECO_PNR)/15_eco_route.def))

$(ECO_FINAL)/nile_idm.def $(ECO_FINAL)/nile_idm.v: $(ECO_PNR)/16_eco_final.odb
	@test -f $@

$(ECO_FINAL)/nile_idm.gds: $(ECO_FINAL)/nile_idm.def flow/gds.py $(FLOW_BLOCK_GDS_nile_idm)
	@$(FLOW_STAMP) $(ECO_FINAL)/gds.stamp --in $^ --out $@ -- \
	  $(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL)/nile_idm.def --out $@ \
	    --tech $(FLOW_KIT)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(FLOW_KIT_LEF) $(FLOW_MACRO_LEF_nile_idm)) \
	    $(addprefix --gds ,$(FLOW_KIT_GDS) $(FLOW_BLOCK_GDS_nile_idm)) \
	    --allow-empty '$(FLOW_GDS_EMPTY)'

# Draw the change: its nets (green) and the taken spares
# Highlights are drawn only with the GUI's window, which the offscreen
# platform gives without a display.
doc/images/nile_idm_eco_change.png: $(ECO_PNR)/16_eco_final.odb flow/eco/picture.tcl
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=nile_idm FLOW_RESULTS=$(ECO_PNR) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_PICTURE_STAGE=16_eco_final FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm)" \
	  $(PICTURE_TOOL) -gui -no_init -no_splash -exit -log $(ECO_PNR)/logs/picture_change.log flow/eco/picture.tcl > /dev/null
	cp $(ECO_PNR)/nile_idm_eco_change.png $@

layout-eco: $(ECO_FINAL)/nile_idm.gds doc/images/nile_idm_eco_change.png

# Equivalence of the changed top's netlist with the patched RTL, and the same
# proof against the release 1.3 RTL, which must fail at the changed registers
ECO_EQUIV_MACROS := $(TOP_MACROS) $(CHAN_VIEWS)/nile_chan_ss.lib

.PHONY: equiv-eco equiv-eco-old
equiv-eco: $(ECO_FINAL)/nile_idm.v $(ECO_SYNTH)/nile_idm.v
	$(call equiv_run,nile_idm_eco,nile_idm,$(ECO_FINAL)/nile_idm.v,$(ECO_SYNTH)/stages,clk_smp apb_pclk,$(ECO_EQUIV_MACROS),$(ECO_RTL))

# Channel mask run of the release 1.1 function on the patched copy, which the
# sign-off bench check leaves out as a second bench
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))

.PHONY: bench-mask-eco
bench-mask-eco: eco-source
	@$(MAKE) -s bench-mask MASK_SOURCES="$(ECO_RTL) $(ECO_BENCH_FILES)" MASK_BENCH_DIR=build/tests/mask_eco

# Sign-off of the changed top, after both release 1.3 levels
.PHONY: signoff-eco ci-checks-eco
signoff-eco: signoff-top synth-eco layout-eco
	$(SIGNOFF) run signoff/nile_idm_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/nile_idm_eco

ci-checks-eco: eco-source
	$(SIGNOFF) run signoff/nile_idm_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/nile_idm_eco.ci

# The same proof against the release 1.3 RTL must find a difference
equiv-eco-old: $(ECO_FINAL)/nile_idm.v
	@log=build/eq/nile_idm_eco_old.log; mkdir -p build/eq; \
	$(call equiv_run,nile_idm_eco_old,nile_idm,$(ECO_FINAL)/nile_idm.v,$(TOP_SYNTH)/stages,clk_smp apb_pclk,$(ECO_EQUIV_MACROS),$(TOP_RTL)) \
	  > $$log 2>&1 || true; \
	cat $$log; \
	if grep -q "Verdict: NOT-EQUIVALENT" $$log; then \
	  echo "equiv-eco-old: the changed top differs from the release 1.3 RTL, as it must"; \
	else \
	  echo "equiv-eco-old: FAIL, the proof against the release 1.3 RTL found no difference or did not finish"; exit 1; \
	fi
