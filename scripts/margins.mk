# Hold agreement of the layout timer with sign-off

MARGIN_BUILD ?= build
MARGIN_DIR ?= build/margins
MARGIN_THREADS ?= 3
MARGIN_MODES := func shift
MARGIN_PARTITIONS := u_chan0 u_chan1 u_chan2 u_chan3
MARGIN_CHAN_VIEWS := $(MARGIN_BUILD)/nile_chan/views
MARGIN_TOP_SIGNOFF := $(MARGIN_BUILD)/signoff/nile_idm
MARGIN_CHAN_SIGNOFF := $(MARGIN_BUILD)/signoff/nile_chan

.PHONY: hold-margins

# $(1) session name, $(2) stage, $(3) parasitics
define margin_stage
echo "hold-margins: $(1)"; \
env HOLD_SOURCE=stage HOLD_STAGE=$(2) HOLD_PARASITICS=$(3) HOLD_OUT=$(MARGIN_DIR)/$(1).tsv \
  FLOW_LEVEL=nile_idm FLOW_RESULTS=$(MARGIN_BUILD)/nile_idm/pnr FLOW_SDC=constraints/nile_idm.sdc \
  FLOW_BLOCK_VIEWS="$(MARGIN_CHAN_VIEWS)/nile_chan.lef $(MARGIN_CHAN_VIEWS)/nile_chan_%s.lib" \
  FLOW_CORNERS=FF FLOW_THREADS=$(MARGIN_THREADS) \
  $(PNR) $(PNR_FLAGS) scripts/hold_agreement.tcl > $(MARGIN_DIR)/$(1).log 2>&1 || failed=1;
endef

# $(1) session name, $(2) mode, $(3) netlists, $(4) partition instances
define margin_signoff
echo "hold-margins: $(1)"; \
env HOLD_SOURCE=signoff HOLD_OUT=$(MARGIN_DIR)/$(1).tsv HOLD_BLOCK_VIEW=$(MARGIN_CHAN_VIEWS)/nile_chan_ff.lib \
  FLAT_TOP=nile_idm FLAT_MODE=$(2) FLAT_CORNER=FF FLAT_NETLISTS="$(3)" \
  FLAT_SPEF=$(MARGIN_TOP_SIGNOFF)/parasitics/FF.spef FLAT_BLOCK_SPEF=$(MARGIN_CHAN_SIGNOFF)/parasitics/FF.spef \
  FLAT_INSTANCES="$(4)" FLAT_SDC=constraints/nile_idm.$(2).sdc FLAT_OUT=$(MARGIN_DIR)/$(1) \
  FLAT_THREADS=$(MARGIN_THREADS) \
  $(PNR) $(PNR_FLAGS) scripts/hold_agreement.tcl > $(MARGIN_DIR)/$(1).log 2>&1 || failed=1;
endef

# Time the stages and the routed top, then pair the slacks by endpoint
hold-margins:
	@rm -rf $(MARGIN_DIR); mkdir -p $(MARGIN_DIR); failed=0; \
	$(call margin_stage,clock_tree,9_clock_tree,placement) \
	$(call margin_stage,global_route,10_global_route,global_routing) \
	$(foreach mode,$(MARGIN_MODES),$(call margin_signoff,top_$(mode),$(mode),$(MARGIN_TOP_SIGNOFF)/layout/final.v,)) \
	$(foreach mode,$(MARGIN_MODES),$(call margin_signoff,flat_$(mode),$(mode),$(MARGIN_CHAN_SIGNOFF)/layout/final.v $(MARGIN_TOP_SIGNOFF)/layout/final.v,$(MARGIN_PARTITIONS))) \
	grep -h "^hold_agreement: \|flat_timing: FAIL" $(MARGIN_DIR)/*.log || true; \
	[ $$failed -eq 0 ] || { echo "hold-margins: FAIL, logs in $(MARGIN_DIR)"; exit 1; }; \
	python3 scripts/hold_margins.py --dir $(MARGIN_DIR) --modes $(MARGIN_MODES) --out $(MARGIN_DIR)/summary.rst

# Hold ends of the ECO against the last sign-off run
# The ECO times its routed top at FF in each mode, one corner a session, on
# its own extraction, and writes every end under 16 ps, its worst 40 and every
# end that it padded. Each of those ends, and sign-off's worst 20 and every end
# under 15 ps, must read within 1 ps on both sides.
AGREEMENT_RUN ?= $(MARGIN_TOP_SIGNOFF)
AGREEMENT_ECO ?= $(MARGIN_BUILD)/nile_idm/pnr
AGREEMENT_DIR ?= build/hold_agreement
AGREEMENT_COUNT ?= 20
AGREEMENT_UNDER ?= 15.0
AGREEMENT_TOLERANCE ?= 1.0

.PHONY: hold-agreement hold-agreement-bad
checks: hold-agreement hold-agreement-bad

hold-agreement:
	@rm -rf $(AGREEMENT_DIR); mkdir -p $(AGREEMENT_DIR); failed=0; \
	for mode in $(MARGIN_MODES); do \
	  echo "hold-agreement: $$mode at FF, the ECO's table against $(AGREEMENT_RUN)"; \
	  python3 scripts/hold_ends_compare.py --mode $$mode --flow $(AGREEMENT_ECO)/13_eco.hold.$$mode.FF.tsv \
	    --signoff $(AGREEMENT_RUN)/timing/$$mode/FF/sta.tsv --count $(AGREEMENT_COUNT) --under $(AGREEMENT_UNDER) \
	    --tolerance $(AGREEMENT_TOLERANCE) --out $(AGREEMENT_DIR)/$$mode.tsv || failed=1; \
	done; \
	[ $$failed -eq 0 ] || { echo "hold-agreement: FAIL, tables in $(AGREEMENT_DIR)"; exit 1; }; \
	echo "hold-agreement: PASS"

# The same on copies of the ECO's tables with the worst end's slack raised by
# 2 ps, which the check must fail
hold-agreement-bad:
	@rm -rf $(AGREEMENT_DIR)-bad; mkdir -p $(AGREEMENT_DIR)-bad/eco; \
	for mode in $(MARGIN_MODES); do \
	  table=$(AGREEMENT_ECO)/13_eco.hold.$$mode.FF.tsv; \
	  test -f $$table || { echo "hold-agreement-bad: FAIL missing $$table"; exit 1; }; \
	  awk -F'\t' 'BEGIN {OFS = "\t"} !/^#/ && $$1 != "end" && !done {$$2 = sprintf("%.3f", $$2 + 2.0); done = 1} {print}' \
	    $$table > $(AGREEMENT_DIR)-bad/eco/13_eco.hold.$$mode.FF.tsv; \
	done; \
	if $(MAKE) --no-print-directory hold-agreement AGREEMENT_DIR=$(AGREEMENT_DIR)-bad/run \
	  AGREEMENT_ECO=$(AGREEMENT_DIR)-bad/eco > $(AGREEMENT_DIR)-bad.log 2>&1; then \
	  echo "hold-agreement-bad: FAIL the tables with a raised slack passed"; exit 1; fi; \
	if ! grep -q "differ by more than" $(AGREEMENT_DIR)-bad.log; then \
	  echo "hold-agreement-bad: FAIL the check stopped for another reason, see $(AGREEMENT_DIR)-bad.log"; \
	  tail -3 $(AGREEMENT_DIR)-bad.log; exit 1; fi; \
	grep "hold-agreement: .*FAIL" $(AGREEMENT_DIR)-bad.log | sed "s/^hold-agreement/hold-agreement-bad/"; \
	echo "hold-agreement-bad: PASS, the raised slack failed the check"
