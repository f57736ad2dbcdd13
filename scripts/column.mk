# Own checks of the column derivative

COLUMN_SIGNOFF ?= build/signoff/nile_idm_column
COLUMN_CHECKS_DIR := build/checks/column

# The derivative is the top in another outline, so each check of the top runs
# on its layout and sign-off run, with the derivative's insertion budget of
# 280 ps to the partition pins and 290 ps inside a partition, and its pins are
# held to its own tables.
COLUMN_CHECKS := check-flat check-clock check-vt check-ir check-rules check-scan check-bank-branch \
  check-hold-buffers check-idle-power check-spares hold-agreement hold-agreement-bad \
  check-pins-column check-pins-column-bad
COLUMN_CHECK_VARS = CHECKS_DIR=$(COLUMN_CHECKS_DIR) TOP_SIGNOFF=$(COLUMN_SIGNOFF) \
  CHECK_TOP_FINAL=$(COLUMN_FINAL) CHECK_TOP_DEF=$(COLUMN_FINAL)/nile_idm_column.def \
  CHECK_TOP_GDS=$(COLUMN_FINAL)/nile_idm_column.gds SPARES_LEVELS=nile_idm_column \
  AGREEMENT_RUN=$(COLUMN_SIGNOFF) AGREEMENT_ECO=$(COLUMN_PNR) AGREEMENT_DIR=$(COLUMN_CHECKS_DIR)/hold_agreement \
  IDLE_MAX_TOP_MW=$(IDLE_MAX_TOP_MW) CLOCK_SHARES="CLOCK_PIN_SHARE=280 CLOCK_PARTITION_SHARE=290"

.PHONY: checks-column

checks-column:
	@$(call fresh,$(COLUMN_CHECKS_DIR)); failed=0; \
	for check in $(COLUMN_CHECKS); do \
	  echo "checks-column: $$check"; \
	  $(MAKE) --no-print-directory $(COLUMN_CHECK_VARS) $$check > $(COLUMN_CHECKS_DIR)/$$check.log 2>&1 \
	    && echo "checks-column: $$check PASS" || { echo "checks-column: $$check FAIL"; tail -5 $(COLUMN_CHECKS_DIR)/$$check.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || { echo "checks-column: FAIL, logs in $(COLUMN_CHECKS_DIR)"; exit 1; }; \
	echo "checks-column: PASS"
