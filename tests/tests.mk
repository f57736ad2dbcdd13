# Bench runs beside the sign-off bench

GATE_BENCH_DIR ?= build/tests/gates
LONG_BENCH_DIR ?= build/tests/long

.PHONY: bench-gates bench-long bench-mask

# Clock gate run: every bench run with the gate probes compiled in
# The probes reach inside the design, which the sign-off bench must not, so
# they are switched on by a one-line file of defines ahead of the bench. A log
# without the gate report fails, since its probes did not run.
bench-gates:
	@mkdir -p $(GATE_BENCH_DIR)
	@printf '`define GATE_PROBES\n' > $(GATE_BENCH_DIR)/gate_probes.sv
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(GATE_BENCH_DIR)/$$test.log; \
	  $(call sim_run,nile_tb,$(TOP_RTL) $(MODELS) $(GATE_BENCH_DIR)/gate_probes.sv $(BENCH_FILES),+test=$$test,$$log) || true; \
	  if tail -1 $$log | grep -qx "BENCH PASS" && grep -q "datapath gates:" $$log; then \
	    echo "bench-gates: $$test passed"; \
	  else \
	    echo "bench-gates: $$test FAILED, see $$log"; grep -m 5 "ERROR" $$log || tail -3 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

ci: bench-gates

# Counter and tag wraps, about 52 million cycles and two minutes
bench-long:
	@mkdir -p $(LONG_BENCH_DIR)
	@echo "bench-long: counter_wrap, 65,536 one-line frames, then 32-line frames until LINES_DROPPED wraps"
	@start=$$(date +%s); log=$(LONG_BENCH_DIR)/counter_wrap.log; \
	$(call sim_run,nile_tb,$(TOP_RTL) $(MODELS) $(BENCH_FILES),+test=counter_wrap,$$log) || true; \
	echo "bench-long: $$(( $$(date +%s) - start )) s"; \
	grep -E "window (3|4|63|127|128)," $$log; \
	tail -7 $$log; \
	tail -1 $$log | grep -qx "BENCH PASS"

# Channel mask run
# The sign-off bench holds at most twelve runs, so this run is a second bench
# there, which counts for coverage and mutants but is not run by the bench
# check. It is run here instead.
MASK_BENCH_DIR ?= build/tests/mask

bench-mask:
	@mkdir -p $(MASK_BENCH_DIR)
	@echo "bench-mask: channel_mask"
	@log=$(MASK_BENCH_DIR)/channel_mask.log; \
	$(call sim_run,nile_tb,$(TOP_RTL) $(MODELS) $(BENCH_FILES),+test=channel_mask,$$log) || true; \
	tail -1 $$log; \
	tail -1 $$log | grep -qx "BENCH PASS"
