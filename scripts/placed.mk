# Flat timing of the placed levels

PLACED_FLAT_DIR := build/placed_flat
PLACED_FLAT_THREADS := 4
PLACED_TOP ?= nile_idm
PLACED_TOP_PNR := build/$(PLACED_TOP)/pnr

.PHONY: check-placed-flat placed-classes

# Write each level's placement estimate, then time both levels flat at SS
# The top reads the partition's views only for its own session. The flat run
# links the partition's placed netlist under each of the four instances, with
# the clocks ideal.
check-placed-flat: $(CHAN_PNR)/7_global_place.odb $(PLACED_TOP_PNR)/7_global_place.odb scripts/placed_flat.tcl scripts/flat_timing.tcl
	@mkdir -p $(PLACED_FLAT_DIR)
	@echo "check-placed-flat: parasitics of nile_chan"
	@env FLOW_LEVEL=nile_chan FLOW_RESULTS=$(CHAN_PNR) FLOW_THREADS=$(PLACED_FLAT_THREADS) \
	  PLACED_STEP=parasitics FLOW_SDC=constraints/nile_chan.sdc PLACED_SPEF=$(PLACED_FLAT_DIR)/nile_chan.spef \
	  $(CHECK_STA) scripts/placed_flat.tcl > $(PLACED_FLAT_DIR)/nile_chan.log 2>&1 \
	  || { tail -20 $(PLACED_FLAT_DIR)/nile_chan.log; exit 1; }
	@echo "check-placed-flat: parasitics of $(PLACED_TOP)"
	@env FLOW_LEVEL=$(PLACED_TOP) FLOW_RESULTS=$(PLACED_TOP_PNR) FLOW_THREADS=$(PLACED_FLAT_THREADS) \
	  FLOW_SDC=constraints/$(PLACED_TOP).sdc FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$(PLACED_TOP))" \
	  PLACED_STEP=parasitics PLACED_SPEF=$(PLACED_FLAT_DIR)/$(PLACED_TOP).spef \
	  $(CHECK_STA) scripts/placed_flat.tcl > $(PLACED_FLAT_DIR)/$(PLACED_TOP).log 2>&1 \
	  || { tail -20 $(PLACED_FLAT_DIR)/$(PLACED_TOP).log; exit 1; }
	@echo "check-placed-flat: func SS setup"
	@env PLACED_STEP=flat FLAT_TOP=nile_idm FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECKS=setup \
	  FLAT_NETLISTS="$(CHAN_PNR)/7_global_place.v $(PLACED_TOP_PNR)/7_global_place.v" \
	  FLAT_SPEF=$(PLACED_FLAT_DIR)/$(PLACED_TOP).spef FLAT_BLOCK_SPEF=$(PLACED_FLAT_DIR)/nile_chan.spef \
	  FLAT_INSTANCES="u_chan0 u_chan1 u_chan2 u_chan3" FLAT_SDC=constraints/$(PLACED_TOP).func.sdc \
	  FLAT_OUT=$(PLACED_FLAT_DIR)/func_SS FLAT_THREADS=$(PLACED_FLAT_THREADS) \
	  $(CHECK_STA) scripts/placed_flat.tcl > $(PLACED_FLAT_DIR)/func_SS.log 2>&1 || true
	@grep "^flat_timing: \(pass\|FAIL\|PASS\)" $(PLACED_FLAT_DIR)/func_SS.log
	@grep -q "^flat_timing: PASS" $(PLACED_FLAT_DIR)/func_SS.log

# Worst placed path of each class of the top's paths at SS
placed-classes: $(PLACED_TOP_PNR)/7_global_place.odb scripts/placed_classes.tcl
	@mkdir -p $(PLACED_FLAT_DIR)
	@env FLOW_LEVEL=$(PLACED_TOP) FLOW_RESULTS=$(PLACED_TOP_PNR) FLOW_THREADS=$(PLACED_FLAT_THREADS) \
	  FLOW_SDC=constraints/$(PLACED_TOP).func.sdc FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$(PLACED_TOP))" \
	  PLACED_CLASSES_OUT=$(PLACED_FLAT_DIR)/$(PLACED_TOP)_classes.tsv \
	  $(CHECK_TOOL) -no_init -no_splash -exit scripts/placed_classes.tcl > $(PLACED_FLAT_DIR)/$(PLACED_TOP)_classes.log 2>&1 \
	  || { tail -20 $(PLACED_FLAT_DIR)/$(PLACED_TOP)_classes.log; exit 1; }
	@grep "^placed_classes: " $(PLACED_FLAT_DIR)/$(PLACED_TOP)_classes.log
