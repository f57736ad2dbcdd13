# Project checks after sign-off

CHECKS_DIR := build/checks
CHECK_THREADS := 4
CHAN_SIGNOFF ?= build/signoff/nile_chan
TOP_SIGNOFF ?= build/signoff/nile_idm
CHECK_CHAN_FINAL ?= build/nile_chan/final
CHECK_TOP_FINAL ?= build/nile_idm/final
CHECK_TOP_DEF ?= $(CHECK_TOP_FINAL)/nile_idm.def
CHECK_TOP_GDS ?= $(CHECK_TOP_FINAL)/nile_idm.gds
CHECK_PARTITIONS := u_chan0 u_chan1 u_chan2 u_chan3

# Static timing, in the layout tool's timer
CHECK_STA ?= $(PNR) $(PNR_FLAGS)

# Kit views
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEF := $(foreach flavor,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECK_CHAN_LEF := $(CHECK_CELL_LEF) $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(CHECK_KIT)/lef/$(macro).lef)
CHECK_TOP_LEF := $(CHECK_CELL_LEF) $(CHECK_KIT)/lef/fakeregfile_128x64.lef build/nile_chan/views/nile_chan.lef
CHECK_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,RVT LVT SLVT,$(firstword $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*))))
CHECK_DECK := $(CHECK_KIT)/drc/asap7.lydrc
CHECK_PYTHON ?= $(PYTHON_EXE)

# Kit cell models for gate-level runs
# The folder's dff.v repeats flops of the SEQ file, so it is left out.
CHECK_CELL_MODELS := $(wildcard $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(CHECK_KIT)/verilog/stdcell/empty.v

.PHONY: checks check-flat check-clock check-vt check-ir check-rules check-scan clock-share

# Empty a check's results folder first, so that a result of an earlier run
# can't stand for one that this run failed to write
fresh = rm -rf $(1); mkdir -p $(1)

# Run every check
# Call it with make -k, so that a failed check does not stop the others.
checks: check-flat check-clock check-vt check-ir check-rules check-scan check-bank-branch check-hold-buffers check-idle-power check-spares check-pins check-pins-bad
	@echo "checks: PASS"

# Targets of releases 2.0 and 2.1 (plan, sections Release 2.0: the 1.2 GHz
# grade, and Release 2.1: area and hold recovery)
# Release 2.1 holds the top's hold buffers to release 1.4's count. Idle power
# of the top's own cells and banks stays within release 1.4's bound of
# 5.95 mW scaled to the clock, 5.95 x 909 / 833.
IDLE_MAX_TOP_MW := 6.49

# Flat timing of the top with every partition copy
# Setup and hold at the slow corner and hold at the fast one, in each mode,
# one corner and mode to a session. Release 2.1 holds flat hold at the fast
# corner to at least 9 ps.
FLAT_SESSIONS := func:SS:setup,hold func:FF:hold shift:SS:setup,hold shift:FF:hold
FLAT_HOLD_FLOOR_FF := 9.0

check-flat:
	@$(call fresh,$(CHECKS_DIR)/flat); failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  IFS=: read -r mode corner checks <<< "$$session"; \
	  echo "check-flat: $$mode $$corner"; \
	  floor=0.0; [ $$corner != FF ] || floor=$(FLAT_HOLD_FLOOR_FF); \
	  env FLAT_TOP=nile_idm FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CHECKS="$${checks//,/ }" FLAT_HOLD_FLOOR=$$floor \
	    FLAT_NETLISTS="$(CHAN_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v" \
	    FLAT_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef FLAT_BLOCK_SPEF=$(CHAN_SIGNOFF)/parasitics/$$corner.spef \
	    FLAT_INSTANCES="$(CHECK_PARTITIONS)" FLAT_SDC=constraints/nile_idm.$$mode.sdc \
	    FLAT_OUT=$(CHECKS_DIR)/flat/$${mode}_$$corner FLAT_THREADS=$(CHECK_THREADS) \
	    $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep "^flat_timing: \(pass\|FAIL\|PASS\)" $(CHECKS_DIR)/flat/$${mode}_$$corner.log \
	    | tee -a $(CHECKS_DIR)/flat/report.txt || true; \
	done; \
	[ $$failed -eq 0 ] || { echo "check-flat: FAIL, logs in $(CHECKS_DIR)/flat"; exit 1; }; \
	echo "check-flat: PASS"

# Clock insertion and spread over every sample clock sink
# The partition alone gives its own insertion against its share, and the top
# with every partition copy gives the whole tree.
CLOCK_NETLISTS_nile_chan = $(CHAN_SIGNOFF)/layout/final.v
CLOCK_NETLISTS_nile_idm = $(CHAN_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v
CLOCK_SPEF_nile_chan = $(CHAN_SIGNOFF)/parasitics
CLOCK_SPEF_nile_idm = $(TOP_SIGNOFF)/parasitics
CLOCK_INSTANCES_nile_idm = $(CHECK_PARTITIONS)

# The shares of insertion to the partition pins and inside a partition are
# the 1.6:1 top's unless CLOCK_SHARES gives others.
CLOCK_SHARES ?=

# $(1) level, $(2) corner
define clock_session
echo "check-clock: $(1) $(2)"; \
env $(CLOCK_SHARES) FLAT_TOP=$(1) FLAT_MODE=func FLAT_CORNER=$(2) FLAT_NETLISTS="$(CLOCK_NETLISTS_$(1))" \
  FLAT_SPEF=$(CLOCK_SPEF_$(1))/$(2).spef FLAT_BLOCK_SPEF=$(CHAN_SIGNOFF)/parasitics/$(2).spef \
  FLAT_INSTANCES="$(CLOCK_INSTANCES_$(1))" FLAT_SDC=constraints/$(1).func.sdc \
  FLAT_OUT=$(CHECKS_DIR)/clock/$(1)_$(2) FLAT_THREADS=$(CHECK_THREADS) \
  $(CHECK_STA) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock/$(1)_$(2).log 2>&1 || failed=1; \
grep "^clock_tree: \|^flat_timing: FAIL" $(CHECKS_DIR)/clock/$(1)_$(2).log | tee -a $(CHECKS_DIR)/clock/report.txt || true;
endef

check-clock:
	@$(call fresh,$(CHECKS_DIR)/clock); failed=0; \
	$(foreach level,nile_chan nile_idm,$(foreach corner,SS FF,$(call clock_session,$(level),$(corner)))) \
	[ $$failed -eq 0 ] || { echo "check-clock: FAIL, logs in $(CHECKS_DIR)/clock"; exit 1; }; \
	echo "check-clock: PASS"

# SLVT share of the placed cells
check-vt:
	@$(call fresh,$(CHECKS_DIR)/vt)
	python3 scripts/vt_share.py --partition $(CHECK_CHAN_FINAL)/nile_chan.def --top $(CHECK_TOP_DEF) \
	  --out $(CHECKS_DIR)/vt

# Static IR drop of both levels added
check-ir:
	@$(call fresh,$(CHECKS_DIR)/ir)
	python3 scripts/ir_sum.py --partition $(CHAN_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json \
	  --out $(CHECKS_DIR)/ir

# Manufacturability rules on both levels, then their report
# Every rule runs even where one fails, so that the report lists each result
# of this run, and a rule that fails or can't run fails the target.
RULE_RESULTS = $(CHECKS_DIR)/rules

# $(1) rule and level, $(2) command
define rule_run
echo "check-rules: $(1)"; \
$(2) --out $(RULE_RESULTS)/$(1) || { echo "check-rules: $(1) FAIL"; failed=1; };
endef

check-rules:
	@$(call fresh,$(RULE_RESULTS)); failed=0; \
	$(call rule_run,clock_layers/nile_chan,python3 scripts/rule_clock_layers.py --level nile_chan \
	  --def $(CHECK_CHAN_FINAL)/nile_chan.def $(addprefix --lef ,$(CHECK_CHAN_LEF))) \
	$(call rule_run,clock_layers/nile_idm,python3 scripts/rule_clock_layers.py --level nile_idm \
	  --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_TOP_LEF))) \
	$(call rule_run,padding/nile_chan,python3 scripts/rule_padding.py --level nile_chan \
	  --def $(CHECK_CHAN_FINAL)/nile_chan.def $(addprefix --lef ,$(CHECK_CELL_LEF))) \
	$(call rule_run,padding/nile_idm,python3 scripts/rule_padding.py --level nile_idm \
	  --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_CELL_LEF))) \
	$(call rule_run,reserved_tracks/nile_idm,$(CHECK_PYTHON) scripts/rule_reserved_tracks.py --level nile_idm \
	  --gds $(CHECK_TOP_GDS) --def $(CHECK_TOP_DEF) --deck $(CHECK_DECK)) \
	python3 scripts/rules_report.py --results $(RULE_RESULTS) --out $(RULE_RESULTS)/report.rst \
	  --expect clock_layers/nile_chan clock_layers/nile_idm padding/nile_chan padding/nile_idm reserved_tracks/nile_idm \
	  || failed=1; \
	[ $$failed -eq 0 ] || { echo "check-rules: FAIL, results in $(RULE_RESULTS)"; exit 1; }; \
	echo "check-rules: PASS"

# Scan shift through every chain, the partition alone and the top with its partitions
check-scan:
	@$(call fresh,$(CHECKS_DIR)/scan); failed=0; \
	python3 scripts/scan_shift.py --top nile_chan --netlist $(CHAN_SIGNOFF)/layout/final.v \
	  $(addprefix --model ,$(wildcard models/*.sv)) $(addprefix --cell-model ,$(CHECK_CELL_MODELS)) --clock clk_smp \
	  --simulator "$(SCAN_SIMULATOR)" --out $(CHECKS_DIR)/scan/nile_chan || failed=1; \
	python3 scripts/scan_shift.py --top nile_idm --netlist $(CHAN_SIGNOFF)/layout/final.v \
	  --netlist $(TOP_SIGNOFF)/layout/final.v \
	  $(addprefix --model ,$(wildcard models/*.sv)) $(addprefix --cell-model ,$(CHECK_CELL_MODELS)) --clock clk_smp \
	  --clock apb_pclk --simulator "$(SCAN_SIMULATOR)" --out $(CHECKS_DIR)/scan/nile_idm || failed=1; \
	[ $$failed -eq 0 ] || { echo "check-scan: FAIL"; exit 1; }; \
	echo "check-scan: PASS"

# Common clock path of the banks and the top's registers
# Measures the latency that the bank clock pins and the registers do not
# share, and the hold pessimism it costs, on a stage of the top at SS and FF.
SHARE_RESULTS ?= $(TOP_PNR)
SHARE_STAGE ?= 9_clock_tree

clock-share:
	@mkdir -p $(CHECKS_DIR)/clock_share; rm -f $(CHECKS_DIR)/clock_share/$(SHARE_STAGE).txt; \
	for corner in SS FF; do \
	  env FLOW_LEVEL=nile_idm FLOW_RESULTS=$(SHARE_RESULTS) FLOW_THREADS=$(CHECK_THREADS) \
	    FLOW_SDC=constraints/nile_idm.func.sdc FLOW_CORNERS=$$corner SHARE_STAGE=$(SHARE_STAGE) \
	    FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_nile_idm)" \
	    $(CHECK_STA) scripts/clock_share.tcl > $(CHECKS_DIR)/clock_share/$(SHARE_STAGE)_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/clock_share/$(SHARE_STAGE)_$$corner.log; exit 1; }; \
	  grep "^clock_share:" $(CHECKS_DIR)/clock_share/$(SHARE_STAGE)_$$corner.log | tee -a $(CHECKS_DIR)/clock_share/$(SHARE_STAGE).txt; \
	done

# Spare flop clock checks on a bad copy, each of which must fail
# The copies of the built partition have the first spare flop's CLK moved
# from its tie onto the nearest register's clock net.
SPARE_BAD_DIR := $(CHECKS_DIR)/spare_clock_bad
SPARE_BAD_FLOP := spare_g00_flop_0

# $(1) check, $(2) log, $(3) command
define spare_bad_run
	@if $(3) > $(SPARE_BAD_DIR)/$(2).log 2>&1; then \
	  echo "check-spare-clock-bad: FAIL $(1) passed the clocked spare flop"; exit 1; fi; \
	grep -m 2 "$(SPARE_BAD_FLOP)" $(SPARE_BAD_DIR)/$(2).log | sed "s/^/check-spare-clock-bad: $(1): /"; \
	grep -q "$(SPARE_BAD_FLOP)" $(SPARE_BAD_DIR)/$(2).log
endef

.PHONY: check-spare-clock-bad
check-spare-clock-bad: $(CHAN_PNR)/12_final.odb
	@$(call fresh,$(SPARE_BAD_DIR))
	@for stage in 7_global_place 8_detail_place 12_final; do \
	  env FLOW_LEVEL=nile_chan FLOW_RESULTS=$(CHAN_PNR) FLOW_THREADS=$(CHECK_THREADS) FLOW_SDC=constraints/nile_chan.sdc \
	    BAD_STAGE=$$stage BAD_OUT=$(SPARE_BAD_DIR) $(CHECK_STA) scripts/spare_bad_copy.tcl \
	    > $(SPARE_BAD_DIR)/copy_$$stage.log 2>&1 || { tail -5 $(SPARE_BAD_DIR)/copy_$$stage.log; exit 1; }; \
	  grep "^spare_bad_copy:" $(SPARE_BAD_DIR)/copy_$$stage.log; \
	done
	$(call spare_bad_run,clock stage,clock_stage,env FLOW_LEVEL=nile_chan FLOW_RESULTS=$(SPARE_BAD_DIR) \
	  FLOW_FINAL=$(SPARE_BAD_DIR)/final FLOW_THREADS=$(CHECK_THREADS) FLOW_SDC=constraints/nile_chan.sdc \
	  FLOW_BLOCK_VIEWS= FLOW_CORNERS="SS FF" FLOW_TOOL="$(PNR) $(PNR_FLAGS)" flow/stage.sh nile_chan 9_clock_tree)
	$(call spare_bad_run,floorplan check,floorplan_check,env FLOW_LEVEL=nile_chan FLOW_RESULTS=$(SPARE_BAD_DIR) \
	  FLOW_THREADS=$(CHECK_THREADS) FLOW_BLOCK_VIEWS= $(CHECK_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl)
	$(call spare_bad_run,clock layer rule,clock_layers,python3 scripts/rule_clock_layers.py --level nile_chan \
	  --def $(SPARE_BAD_DIR)/12_final.def $(addprefix --lef ,$(CHECK_CHAN_LEF)) --out $(SPARE_BAD_DIR)/clock_layers)
	$(call spare_bad_run,clock tree check,clock_tree,env FLAT_TOP=nile_chan FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_NETLISTS=$(SPARE_BAD_DIR)/12_final.v FLAT_SPEF=$(SPARE_BAD_DIR)/12_final.spef FLAT_INSTANCES= \
	  FLAT_SDC=constraints/nile_chan.func.sdc FLAT_OUT=$(SPARE_BAD_DIR)/clock_tree FLAT_THREADS=$(CHECK_THREADS) \
	  $(CHECK_STA) scripts/clock_tree.tcl)
	@echo "check-spare-clock-bad: PASS, the four checks failed on $(SPARE_BAD_FLOP)"
