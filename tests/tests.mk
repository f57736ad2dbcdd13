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

ci: bench-gates bench-gates-broken bench-patches bench-patches-bad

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

# Bench patches
# Each patch in tests/bench adds a case to a run of the locked bench. It is
# applied to a copy of the bench and its run is made on the RTL. An entry is
# the patch name and the run that holds its case. The list is empty while the
# locked bench holds every case that a patch added.
PATCH_BENCH_DIR ?= build/bench_patches
BENCH_PATCHES :=

# Apply a patch to a fresh copy of the bench
# The name "locked" stands for the locked bench as it is.
# $(1) patch name
define bench_patch_apply
rm -rf $(PATCH_BENCH_DIR)/$(1); mkdir -p $(PATCH_BENCH_DIR)/$(1)/tb; \
cp $(BENCH_FILES) $(PATCH_BENCH_DIR)/$(1)/tb/; \
if [ "$(1)" != locked ]; then patch --batch --silent --fuzz=0 -p1 -d $(PATCH_BENCH_DIR)/$(1) < tests/bench/$(1).patch; fi
endef

.PHONY: bench-patches bench-patches-bad

bench-patches:
	@failed=0; \
	patches=$$(find tests -path "tests/bench/*.patch" | wc -l); \
	if [ $$patches -ne $(words $(BENCH_PATCHES)) ]; then \
	  echo "bench-patches: FAILED, tests/bench holds $$patches patches and the list names $(words $(BENCH_PATCHES))"; exit 1; \
	fi; \
	[ $$patches -gt 0 ] || echo "bench-patches: no patch in tests/bench, the locked bench holds every case"; \
	for entry in $(BENCH_PATCHES); do \
	  name=$${entry%%:*}; test=$${entry##*:}; \
	  echo "bench-patches: $$name on $$test"; \
	  if ! { $(call bench_patch_apply,$$name); }; then \
	    echo "bench-patches: $$name FAILED, the patch does not apply to the bench"; failed=1; continue; \
	  fi; \
	  log=$(PATCH_BENCH_DIR)/$$name/$$test.log; \
	  $(call sim_run,nile_tb,$(TOP_RTL) $(MODELS) $(addprefix $(PATCH_BENCH_DIR)/$$name/tb/,$(notdir $(BENCH_FILES))),+test=$$test $(BENCH_PERIOD),$$log) || true; \
	  if tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "bench-patches: $$name, run $$test passed"; \
	  else \
	    echo "bench-patches: $$name, run $$test FAILED, see $$log"; grep -m 5 "ERROR" $$log || tail -3 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Bench cases on mutated copies of the RTL
# Each case names a patch (or the locked bench), its run, a mutant, the
# failure that the run must end with and the mutant's sources. The mutant of
# butterfly 2 takes a parameter, because the other butterflies share its
# module and keep their carry. Its case came as the patch unit_gain_powers and
# is now part of the locked bench's unmap run.
MUTANT_DIR ?= build/mutants20
BUTTERFLY_CARRY_DIR := $(MUTANT_DIR)/butterfly_2_carry
BUTTERFLY_CARRY_PARAMETER := s/^module chan_fft_butterfly \#($$/&\n  parameter bit CARRY_STUCK = 0,/
BUTTERFLY_CARRY_STUCK := s/assign plus_carry  = rotate ?/assign plus_carry  = rotate | CARRY_STUCK ?/
BUTTERFLY_CARRY_INSTANCE := s/^  ) u_butterfly_2 (/  , .CARRY_STUCK (1\x27b1)) u_butterfly_2 (/
BUTTERFLY_CARRY_SOURCES = $(filter-out rtl/chan/chan_fft.sv rtl/chan/chan_fft_butterfly.sv,$(TOP_RTL)) \
  $(BUTTERFLY_CARRY_DIR)/chan_fft.sv $(BUTTERFLY_CARRY_DIR)/chan_fft_butterfly.sv

bench-patches-bad:
	@mkdir -p $(BUTTERFLY_CARRY_DIR)
	@sed -e '$(BUTTERFLY_CARRY_PARAMETER)' -e '$(BUTTERFLY_CARRY_STUCK)' rtl/chan/chan_fft_butterfly.sv > $(BUTTERFLY_CARRY_DIR)/chan_fft_butterfly.sv
	@sed -e '$(BUTTERFLY_CARRY_INSTANCE)' rtl/chan/chan_fft.sv > $(BUTTERFLY_CARRY_DIR)/chan_fft.sv
	@test $$(diff rtl/chan/chan_fft_butterfly.sv $(BUTTERFLY_CARRY_DIR)/chan_fft_butterfly.sv | grep -c '^>') = 2 \
	  && test $$(diff rtl/chan/chan_fft.sv $(BUTTERFLY_CARRY_DIR)/chan_fft.sv | grep -c '^>') = 1 \
	  || { echo "bench-patches-bad: the edits of butterfly_2_carry did not apply"; exit 1; }
	@failed=0; \
	for case in \
	  "locked#unmap#butterfly_2_carry#line [0-9a-f]* differs from the model#$(BUTTERFLY_CARRY_SOURCES)"; do \
	  IFS='#' read -r name test mutant expected sources <<< "$$case"; \
	  echo "bench-patches-bad: $$name bench on $$test with $$mutant"; \
	  if ! { $(call bench_patch_apply,$$name); }; then \
	    echo "bench-patches-bad: $$name FAILED, the patch does not apply to the bench"; failed=1; continue; \
	  fi; \
	  log=$(MUTANT_DIR)/$$mutant/$$name.$$test.log; \
	  $(call sim_run,nile_tb,$$sources $(MODELS) $(addprefix $(PATCH_BENCH_DIR)/$$name/tb/,$(notdir $(BENCH_FILES))),+test=$$test $(BENCH_PERIOD),$$log) || true; \
	  if grep -q "^ERROR .*$$expected" $$log && ! tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "bench-patches-bad: $$name bench caught $$mutant in run $$test with $$(grep -c "^ERROR" $$log) errors, first $$(grep -m 1 "^ERROR" $$log)"; \
	  else \
	    echo "bench-patches-bad: $$name FAILED, run $$test did not end with the expected error on $$mutant, see $$log"; tail -3 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
