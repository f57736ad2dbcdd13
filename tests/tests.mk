# Bench runs beside the sign-off bench

GATE_BENCH_DIR ?= build/tests/gates
LONG_BENCH_DIR ?= build/tests/long
GATE_PROBE_FILES := tests/probes/bank_branch_probe.sv
GATE_TESTS = $(BENCH_TESTS) channel_mask

.PHONY: bench-gates bench-gates-broken bench-long bench-mask

# Clock gate run: every bench run with the gate probes compiled in
# The probes reach inside the design, which the sign-off bench must not, so
# they are switched on by a one-line file of defines ahead of the bench, and
# the bank branch probe is bound into the top beside it. A log without the
# gate reports fails, since its probes did not run. The branch report is
# printed when the run ends, so it follows the bench verdict.
bench-gates:
	@mkdir -p $(GATE_BENCH_DIR)
	@printf '`define GATE_PROBES\n' > $(GATE_BENCH_DIR)/gate_probes.sv
	@failed=0; \
	for test in $(GATE_TESTS); do \
	  log=$(GATE_BENCH_DIR)/$$test.log; \
	  start=$$(date +%s); \
	  $(call sim_run,nile_tb,$(TOP_RTL) $(MODELS) $(GATE_BENCH_DIR)/gate_probes.sv $(BENCH_FILES) $(GATE_PROBE_FILES),+test=$$test $(BENCH_PERIOD),$$log) || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if tail -2 $$log | head -1 | grep -qx "BENCH PASS" && grep -q "datapath gates:" $$log \
	     && tail -1 $$log | grep -q "^bank branch gate: .* 0 failures,"; then \
	    echo "bench-gates: $$test passed in $$seconds s, $$(tail -1 $$log)"; \
	  else \
	    echo "bench-gates: $$test FAILED, see $$log"; grep -m 5 "ERROR" $$log || tail -3 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Clock gate run on broken copies of the line buffer
# Each copy breaks the branch gate in one way, and its run must end with the
# bank branch probe's own failure. A bank gate fed straight from clk_smp is
# only seen here together with another fault, because on its own its edges
# still fall in cycles in which the branch runs. The netlist check of the bank
# branch finds that bypass alone.
BROKEN_BENCH_DIR ?= build/tests/gates_broken
BROKEN_TEST := unmap
BROKEN_BRANCH_OPEN := s/\.enable      (bank_clock_enable),/.enable      (1\\x27b1),/
BROKEN_BRANCH_WRITES := s/bank_clock_enable <= write_zero | write_pixel | read_request;/bank_clock_enable <= write_zero | write_pixel;/
BROKEN_BANK_CLOCK := s/\.clk         (bank_clk),/.clk         (clk),/
BROKEN_BRANCH_TEST := $(BROKEN_BANK_CLOCK); 0,/\.test_enable (test_enable),/s//.test_enable (1\\x27b0),/
BROKEN_BANK_BYPASS := $(BROKEN_BANK_CLOCK); s/\.enable      (bank_clock_enable),/.enable      (1\\x27b0),/

bench-gates-broken:
	@mkdir -p $(BROKEN_BENCH_DIR)
	@printf '`define GATE_PROBES\n' > $(BROKEN_BENCH_DIR)/gate_probes.sv
	@failed=0; \
	for case in \
	  "open#$(BROKEN_BRANCH_OPEN)#ran in a cycle in which no bank was written or read" \
	  "writes#$(BROKEN_BRANCH_WRITES)#stopped in a cycle in which a bank was written or read" \
	  "test#$(BROKEN_BRANCH_TEST)#stopped with test_mode or scan_en high" \
	  "bypass#$(BROKEN_BANK_BYPASS)#pins rose while the branch clock was stopped"; do \
	  IFS='#' read -r name edit expected <<< "$$case"; \
	  mkdir -p $(BROKEN_BENCH_DIR)/$$name; \
	  sed "$$edit" rtl/top/idm_linebuf.sv > $(BROKEN_BENCH_DIR)/$$name/idm_linebuf.sv; \
	  if cmp -s rtl/top/idm_linebuf.sv $(BROKEN_BENCH_DIR)/$$name/idm_linebuf.sv; then \
	    echo "bench-gates-broken: $$name FAILED, the edit changed nothing"; failed=1; continue; \
	  fi; \
	  log=$(BROKEN_BENCH_DIR)/$$name/$(BROKEN_TEST).log; \
	  sources="$(filter-out rtl/top/idm_linebuf.sv,$(TOP_RTL)) $(BROKEN_BENCH_DIR)/$$name/idm_linebuf.sv"; \
	  $(call sim_run,nile_tb,$$sources $(MODELS) $(BROKEN_BENCH_DIR)/gate_probes.sv $(BENCH_FILES) $(GATE_PROBE_FILES),+test=$(BROKEN_TEST) $(BENCH_PERIOD),$$log) || true; \
	  if grep -q "^ERROR .*bank branch: .*$$expected" $$log && grep -q "^bank branch gate: " $$log \
	     && ! tail -2 $$log | head -1 | grep -qx "BENCH PASS"; then \
	    echo "bench-gates-broken: $$name caught, $$(grep -m 1 "bank branch: " $$log)"; \
	  else \
	    echo "bench-gates-broken: $$name FAILED, the probe missed it, see $$log"; tail -3 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

ci: bench-gates bench-gates-broken

# Counter and tag wraps, about 52 million cycles and two minutes
bench-long:
	@mkdir -p $(LONG_BENCH_DIR)
	@echo "bench-long: counter_wrap, 65,536 one-line frames, then 32-line frames until LINES_DROPPED wraps"
	@start=$$(date +%s); log=$(LONG_BENCH_DIR)/counter_wrap.log; \
	$(call sim_run,nile_tb,$(TOP_RTL) $(MODELS) $(BENCH_FILES),+test=counter_wrap $(BENCH_PERIOD),$$log) || true; \
	echo "bench-long: $$(( $$(date +%s) - start )) s"; \
	grep -E "window (3|4|63|127|128)," $$log; \
	tail -7 $$log; \
	tail -1 $$log | grep -qx "BENCH PASS"

# Channel mask run
# The sign-off bench holds at most twelve runs, so this run is a second bench
# there, which counts for coverage and mutants but is not run by the bench
# check. It is run here instead.
MASK_BENCH_DIR ?= build/tests/mask
MASK_SOURCES ?= $(TOP_RTL) $(BENCH_FILES)

bench-mask:
	@mkdir -p $(MASK_BENCH_DIR)
	@echo "bench-mask: channel_mask"
	@log=$(MASK_BENCH_DIR)/channel_mask.log; \
	$(call sim_run,nile_tb,$(MODELS) $(MASK_SOURCES),+test=channel_mask $(BENCH_PERIOD),$$log) || true; \
	tail -1 $$log; \
	tail -1 $$log | grep -qx "BENCH PASS"


# Read data check with one more APB reset stage
# The check of apb_prdata outside reads starts at the third apb_pclk edge of
# the APB reset. A copy of the top with one more stage in the APB reset
# synchronizer runs every bench run from an unknown start, and each run's
# read data failures are reported. The outcome is recorded, not judged, so
# only a run that ends without a verdict fails the target.
RESET_STAGE_DIR ?= build/tests/reset_stage
RESET_STAGE_EDIT := s/^  idm_reset_sync u_apb_reset (/  idm_reset_sync \#(.DEPTH (1)) u_apb_reset (/

.PHONY: bench-reset-stage

bench-reset-stage:
	@mkdir -p $(RESET_STAGE_DIR)
	@sed '$(RESET_STAGE_EDIT)' rtl/top/nile_idm.sv > $(RESET_STAGE_DIR)/nile_idm.sv
	@test $$(diff rtl/top/nile_idm.sv $(RESET_STAGE_DIR)/nile_idm.sv | grep -c '^>') = 1 \
	  || { echo "bench-reset-stage: FAILED, the extra stage was not added"; exit 1; }
	@failed=0; caught=0; \
	sources="$(filter-out rtl/top/nile_idm.sv,$(TOP_RTL)) $(RESET_STAGE_DIR)/nile_idm.sv $(MODELS) $(BENCH_FILES)"; \
	for test in $(BENCH_TESTS); do \
	  log=$(RESET_STAGE_DIR)/$$test.log; start=$$(date +%s); \
	  $(call sim_run,nile_tb,$$sources,+test=$$test $(BENCH_PERIOD),$$log) || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  errors=$$(grep -c "^ERROR .*outside a read's completion" $$log || true); \
	  if ! tail -1 $$log | grep -qx "BENCH PASS\|BENCH FAIL"; then \
	    echo "bench-reset-stage: $$test FAILED, no verdict after $$seconds s, see $$log"; tail -3 $$log; failed=1; \
	  elif [ $$errors -gt 0 ]; then \
	    caught=$$(( caught + 1 )); \
	    echo "bench-reset-stage: $$test, read data check failed $$errors times, first $$(grep -m 1 "^ERROR .*outside a read's completion" $$log)"; \
	  else \
	    echo "bench-reset-stage: $$test, read data check passed, $$(grep "read data outside reads: .* failures" $$log | tail -1), $$(tail -1 $$log)"; \
	  fi; \
	done; \
	echo "bench-reset-stage: the read data check failed in $$caught of $(words $(BENCH_TESTS)) runs"; \
	exit $$failed
