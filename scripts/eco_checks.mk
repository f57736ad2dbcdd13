# Own checks of the release 1.4 top

ECO_SIGNOFF := build/signoff/nile_idm_eco
ECO_CHECKS_DIR := build/checks_eco
ECO_SPARES_TAKEN := $(ECO_PNR)/spares_taken.tsv
ECO_ALLOWED_LAYERS := M1 M2 M3 M4 V1 V2 V3
ECO_CHECK_INPUTS = $(ECO_FINAL)/nile_idm.def $(ECO_FINAL)/nile_idm.gds $(ECO_SPARES_TAKEN) $(ECO_SIGNOFF)/report.json \
  $(ECO_SIGNOFF)/layout/final.v $(foreach corner,SS TT FF,$(ECO_SIGNOFF)/parasitics/$(corner).spef)

.PHONY: checks-eco check-layers check-layers-bad

# Run every own check on the ECO'd top, then compare its layers
# The partition's files stay those of 1.3. The ECO places no cell, so the
# spare record written when the 1.3 top was placed still lists every spare.
# The spares that the ECO takes are listed apart.
checks-eco:
	@missing=$$(for file in $(ECO_CHECK_INPUTS); do [ -e $$file ] || echo $$file; done); \
	[ -z "$$missing" ] || { echo "checks-eco: FAIL missing" $$missing; exit 1; }
	@failed=0; \
	$(MAKE) -k checks CHECKS_DIR=$(ECO_CHECKS_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) CHECK_TOP_FINAL=$(ECO_FINAL) \
	  SPARES_DEF_nile_idm=$(ECO_FINAL)/nile_idm.def SPARES_RECORD_nile_idm=$(TOP_PNR)/spares.tsv \
	  SPARES_TAKEN_nile_idm=$(ECO_SPARES_TAKEN) || failed=1; \
	$(MAKE) --no-print-directory check-layers || failed=1; \
	[ $$failed -eq 0 ] || { echo "checks-eco: FAIL, reports in $(ECO_CHECKS_DIR)"; exit 1; }; \
	echo "checks-eco: PASS"

# Layers of the ECO'd GDS that differ from the 1.3 top's
LAYERS_DIR := $(ECO_CHECKS_DIR)/layers
LAYERS_COMMAND = $(CHECK_PYTHON) scripts/gds_layers.py --tech $(FLOW_KIT)/KLayout/asap7.lyt --block nile_chan \
  $(addprefix --allow ,$(ECO_ALLOWED_LAYERS))

check-layers:
	@mkdir -p $(LAYERS_DIR)
	$(LAYERS_COMMAND) $(TOP_FINAL)/nile_idm.gds $(ECO_FINAL)/nile_idm.gds --out $(LAYERS_DIR)/layers.tsv \
	  2>&1 | tee $(LAYERS_DIR)/layers.log | grep -v " equal, "

# Bad inputs, each of which must fail: the 1.3 GDS with one rectangle on M5,
# and a GDS that does not exist. The same rectangle on M2 must be listed and
# pass.
LAYERS_BAD_DIR := $(ECO_CHECKS_DIR)/layers_bad

check-layers-bad:
	@rm -rf $(LAYERS_BAD_DIR); mkdir -p $(LAYERS_BAD_DIR)
	@$(CHECK_PYTHON) scripts/break_gds.py $(TOP_FINAL)/nile_idm.gds $(LAYERS_BAD_DIR)/m2.gds --layer 20/0 --box 100,100,101,100.5
	@$(LAYERS_COMMAND) $(TOP_FINAL)/nile_idm.gds $(LAYERS_BAD_DIR)/m2.gds > $(LAYERS_BAD_DIR)/m2.log 2>&1 \
	  || { tail -3 $(LAYERS_BAD_DIR)/m2.log; echo "check-layers-bad: FAIL the rectangle on M2 failed"; exit 1; }
	@grep "differs\|PASS" $(LAYERS_BAD_DIR)/m2.log
	@grep -q "PASS, layers that differ: M2," $(LAYERS_BAD_DIR)/m2.log
	@$(CHECK_PYTHON) scripts/break_gds.py $(TOP_FINAL)/nile_idm.gds $(LAYERS_BAD_DIR)/m5.gds --layer 50/0 --box 100,100,101,100.5
	@if $(LAYERS_COMMAND) $(TOP_FINAL)/nile_idm.gds $(LAYERS_BAD_DIR)/m5.gds > $(LAYERS_BAD_DIR)/m5.log 2>&1; then \
	  echo "check-layers-bad: FAIL the rectangle on M5 passed"; exit 1; fi
	@grep "FAIL" $(LAYERS_BAD_DIR)/m5.log
	@grep -q "FAIL M5 (50/0) differs and is not among the allowed layers" $(LAYERS_BAD_DIR)/m5.log
	@if $(LAYERS_COMMAND) $(TOP_FINAL)/nile_idm.gds $(LAYERS_BAD_DIR)/none.gds > $(LAYERS_BAD_DIR)/none.log 2>&1; then \
	  echo "check-layers-bad: FAIL the missing GDS passed"; exit 1; fi
	@grep "FAIL" $(LAYERS_BAD_DIR)/none.log
	@echo "check-layers-bad: PASS, both bad inputs failed and the M2 change passed"
