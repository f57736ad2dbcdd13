# Release 1.1: functional ECO on the routed release 1.0 top

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR := build/nile_idm_eco/pnr
ECO_FINAL := build/nile_idm_eco/final
ECO_START := $(TOP_PNR)/12_final.odb
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_SCRIPTS := flow/eco/steps.tcl flow/eco/settings.tcl $(FLOW_COMMON) $(wildcard flow/nile_idm/*.tcl)
ECO_LIBERTY := $(FLOW_KIT)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib*
ECO_MACRO_OUTPUTS := fakeregfile_128x64:rdata_out nile_chan:mem_ack,mem_rdata,pix_valid,pix_index,pix_value,pix_last,scan_out

.PHONY: eco-source synth-eco eco-patch eco-frozen eco-frozen-check layout-eco signoff-eco

# Apply the release 1.1 patches to a copy of the frozen sources
eco-source: $(ECO_SOURCE)/source.stamp

$(ECO_SOURCE)/source.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $(ECO_DIR)/source.hash --in rtl tb model $(ECO_PATCHES) --out $@ -- bash -c \
	  'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model $(ECO_SOURCE)/ && \
	   for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch; done && \
	   touch $@'

# Synthesize the patched top
synth-eco: $(ECO_SYNTH)/nile_idm.v

$(ECO_SYNTH)/nile_idm.v: $(ECO_SOURCE)/source.stamp
	$(call synth_step,nile_idm,$(ECO_SYNTH),nile_idm,$(ECO_RTL),$(TOP_MACROS),none,nile_chan,none)

# Find the logic that changed, against the routed 1.0 netlist
eco-patch: $(ECO_DIR)/patch.txt

$(ECO_DIR)/patch.txt: $(ECO_SYNTH)/nile_idm.v $(TOP_FINAL)/nile_idm.v scripts/eco_patch.py
	@$(STAMP) $(ECO_DIR)/patch.stamp --in $^ --out $@ -- \
	  python3 scripts/eco_patch.py --old $(TOP_FINAL)/nile_idm.v --new $(ECO_SYNTH)/nile_idm.v \
	    --liberty '$(ECO_LIBERTY)' $(addprefix --macro ,$(ECO_MACRO_OUTPUTS)) \
	    --out $@ --report $(ECO_DIR)/patch.rpt

# Write the sign-off exceptions of the patch: removed cells and new flops
eco-frozen: $(ECO_DIR)/patch.txt
	python3 scripts/eco_frozen.py $(ECO_DIR)/patch.txt --out signoff/nile_idm_eco.frozen.toml

# Stop when the committed exceptions are not those of the patch
eco-frozen-check: $(ECO_DIR)/patch.txt
	@python3 scripts/eco_frozen.py $(ECO_DIR)/patch.txt --out $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml signoff/nile_idm_eco.frozen.toml || \
	  { echo "eco: signoff/nile_idm_eco.frozen.toml is not the patch's; run make eco-frozen and commit it"; exit 1; }
	@echo "eco: the committed exceptions match the patch"

# Run one ECO stage on the layout
# $(1) stage, $(2) script, $(3) the files that the stage starts from
define eco_stage
$(ECO_PNR)/$(1).odb: flow/eco/$(2).tcl $(3) $(ECO_SCRIPTS) $(FLOW_EXTRA_nile_idm)
	@mkdir -p $(ECO_PNR)/logs
	@$(FLOW_STAMP) $(ECO_PNR)/logs/$(1).stamp --in $$^ --out $$@ -- bash -c \
	  'echo "flow: nile_idm_eco $(1)"; start=$$$$(date +%s); \
	   env FLOW_LEVEL=nile_idm FLOW_RESULTS=$(ECO_PNR) FLOW_FINAL=$(ECO_FINAL) FLOW_THREADS=$(FLOW_THREADS) \
	     FLOW_NETLIST=$(ECO_SYNTH)/nile_idm.v FLOW_SDC=constraints/nile_idm.sdc \
	     FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm)" FLOW_CORNERS="SS FF" $(FLOW_HOOKS) \
	     FLOW_ECO_START=$(ECO_START) FLOW_ECO_PATCH=$(ECO_DIR)/patch.txt \
	     $(PNR) $(PNR_FLAGS) -log $(ECO_PNR)/logs/$(1).log flow/eco/$(2).tcl > /dev/null \
	     || { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }; \
	   echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_PNR)/logs/$(1).time'
endef

$(eval $(call eco_stage,14_eco_patch,patch,$(ECO_START) $(ECO_DIR)/patch.txt))
$(eval $(call eco_stage,15_eco_repair,repair,$(ECO_PNR)/14_eco_patch.odb))
$(eval $(call eco_stage,16_eco_final,final,$(ECO_PNR)/15_eco_repair.odb))

$(ECO_FINAL)/nile_idm.def $(ECO_FINAL)/nile_idm.v: $(ECO_PNR)/16_eco_final.odb
	@test -f $@

$(ECO_FINAL)/nile_idm.gds: $(ECO_FINAL)/nile_idm.def flow/gds.py $(FLOW_BLOCK_GDS_nile_idm)
	@$(FLOW_STAMP) $(ECO_FINAL)/gds.stamp --in $^ --out $@ -- \
	  $(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL)/nile_idm.def --out $@ \
	    --tech $(FLOW_KIT)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(FLOW_KIT_LEF) $(FLOW_MACRO_LEF_nile_idm)) \
	    $(addprefix --gds ,$(FLOW_KIT_GDS) $(FLOW_BLOCK_GDS_nile_idm)) \
	    --allow-empty '$(FLOW_GDS_EMPTY)'

# Draw the ECO'd top
doc/images/nile_idm_eco_final.png: $(ECO_PNR)/16_eco_final.odb flow/picture.tcl
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=nile_idm FLOW_RESULTS=$(ECO_PNR) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_PICTURE_STAGE=16_eco_final FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm)" \
	  $(PICTURE_TOOL) -no_init -no_splash -exit -log $(ECO_PNR)/logs/picture_final.log flow/picture.tcl > /dev/null
	cp $(ECO_PNR)/nile_idm.png $@

# Highlight the patch's cells (green) and the repair's (yellow)
# Highlights are drawn only with the GUI's window, which the offscreen
# platform gives without a display.
doc/images/nile_idm_eco_cells.png: $(ECO_PNR)/16_eco_final.odb flow/eco/picture.tcl $(ECO_DIR)/patch.txt
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=nile_idm FLOW_RESULTS=$(ECO_PNR) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_PICTURE_STAGE=16_eco_final FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm)" \
	  FLOW_ECO_START_DEF=$(TOP_FINAL)/nile_idm.def FLOW_ECO_PATCH=$(ECO_DIR)/patch.txt \
	  $(PICTURE_TOOL) -gui -no_init -no_splash -exit -log $(ECO_PNR)/logs/picture_cells.log flow/eco/picture.tcl > /dev/null
	cp $(ECO_PNR)/nile_idm_eco_cells.png $@

layout-eco: $(ECO_FINAL)/nile_idm.gds doc/images/nile_idm_eco_final.png doc/images/nile_idm_eco_cells.png

# Sign-off of the ECO'd top
signoff-eco: signoff-top layout-eco eco-frozen-check
	$(SIGNOFF) run signoff/nile_idm_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/nile_idm_eco
