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
# applied to a copy of the bench and its run is made on the RTL, from an
# unknown start state and then from random start states of the design. An
# entry is the patch name and the runs that it is made in, its case's own run
# first, separated by commas.
PATCH_BENCH_DIR ?= build/bench_patches
BENCH_PATCHES := prdata_outside_reads:tables,apb_reset,reset_sweep
PATCH_RANDOM_SEEDS ?= 1 2 3

# Apply a patch to a fresh copy of the bench
# The name "locked" stands for the locked bench as it is.
# $(1) patch name, $(2) folder of the copy
define bench_patch_apply
rm -rf $(2); mkdir -p $(2)/tb; \
cp $(BENCH_FILES) $(2)/tb/; \
if [ "$(1)" != locked ]; then patch --batch --silent --fuzz=0 -p1 -d $(2) < tests/bench/$(1).patch; fi
endef

# Judge a patched run from its log, and print its case's count
# $(1) target, $(2) what ran, $(3) log, $(4) start time
define bench_patch_verdict
seconds=$$(( $$(date +%s) - $(4) )); \
if tail -1 $(3) | grep -qx "BENCH PASS"; then \
  echo "$(1): $(2) passed in $$seconds s, $$(grep "cycles checked," $(3) | tail -1)"; \
else \
  echo "$(1): $(2) FAILED after $$seconds s, see $(3)"; grep -m 5 "ERROR" $(3) || tail -3 $(3); failed=1; \
fi
endef

.PHONY: bench-patches bench-patches-bad bench-patches-gates bench-patches-signoff

bench-patches:
	@failed=0; \
	patches=$$(find tests -path "tests/bench/*.patch" | wc -l); \
	if [ $$patches -ne $(words $(BENCH_PATCHES)) ]; then \
	  echo "bench-patches: FAILED, tests/bench holds $$patches patches and the list names $(words $(BENCH_PATCHES))"; exit 1; \
	fi; \
	for entry in $(BENCH_PATCHES); do \
	  name=$${entry%%:*}; tests=$${entry##*:}; folder=$(PATCH_BENCH_DIR)/$$name; \
	  echo "bench-patches: $$name on $${tests//,/, }"; \
	  if ! { $(call bench_patch_apply,$$name,$$folder); }; then \
	    echo "bench-patches: $$name FAILED, the patch does not apply to the bench"; failed=1; continue; \
	  fi; \
	  sources="$(TOP_RTL) $(MODELS) $(addprefix $$folder/tb/,$(notdir $(BENCH_FILES)))"; \
	  for test in $${tests//,/ }; do \
	    start=$$(date +%s); log=$$folder/$$test.log; \
	    $(call sim_run,nile_tb,$$sources,+test=$$test $(BENCH_PERIOD),$$log) || true; \
	    $(call bench_patch_verdict,bench-patches,$$name run $$test from X,$$log,$$start); \
	    for seed in $(PATCH_RANDOM_SEEDS); do \
	      start=$$(date +%s); log=$$folder/$$test.random$$seed.log; \
	      $(call sim_run_random,nile_tb,$$sources,+test=$$test $(BENCH_PERIOD),$$log,$$seed) || true; \
	      $(call bench_patch_verdict,bench-patches,$$name run $$test from random start $$seed,$$log,$$start); \
	    done; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-patches: PASS"; else echo "bench-patches: FAIL"; fi; \
	exit $$failed

# Bench patches on the final netlists
# The top's and the partition's final netlists run together on the kit's
# cell models, from random start states of the design. The kit ships RVT
# models only, so they are copied under the other flavors that the netlists
# use, and the kit's clock gate model takes the place of the project's.
PATCH_GATE_DIR ?= build/bench_patches_gates
PATCH_TOP_NETLIST ?= $(TOP_FINAL)/nile_idm.v
PATCH_CHAN_NETLIST ?= $(CHAN_FINAL)/nile_chan.v
PATCH_GATE_SEEDS ?= 1
PATCH_GATE_MODELS = $(filter-out models/ICGx1_ASAP7_75t_R.sv,$(MODELS))

bench-patches-gates:
	@failed=0; \
	for netlist in $(PATCH_CHAN_NETLIST) $(PATCH_TOP_NETLIST); do \
	  [ -s $$netlist ] || { echo "bench-patches-gates: FAILED, no netlist $$netlist"; exit 1; }; \
	done; \
	mkdir -p $(PATCH_GATE_DIR)/cells; \
	flavors=$$(grep -oh '_ASAP7_75t_[A-Z]*\b' $(PATCH_CHAN_NETLIST) $(PATCH_TOP_NETLIST) | sort -u | sed 's/^_ASAP7_75t_//' | grep -vx R | tr '\n' ' ' || true); \
	cells="$(CHECK_CELL_MODELS)"; \
	for flavor in $$flavors; do \
	  for model in $(CHECK_CELL_MODELS); do \
	    copy=$(PATCH_GATE_DIR)/cells/$$(basename $$model .v)_$$flavor.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $$copy; cells="$$cells $$copy"; \
	  done; \
	done; \
	echo "bench-patches-gates: $(PATCH_CHAN_NETLIST) and $(PATCH_TOP_NETLIST), cell flavors R $$flavors"; \
	for entry in $(BENCH_PATCHES); do \
	  name=$${entry%%:*}; test=$${entry##*:}; test=$${test%%,*}; folder=$(PATCH_GATE_DIR)/$$name; \
	  if ! { $(call bench_patch_apply,$$name,$$folder); }; then \
	    echo "bench-patches-gates: $$name FAILED, the patch does not apply to the bench"; failed=1; continue; \
	  fi; \
	  sources="$$cells $(PATCH_GATE_MODELS) $(PATCH_CHAN_NETLIST) $(PATCH_TOP_NETLIST) $(addprefix $$folder/tb/,$(notdir $(BENCH_FILES)))"; \
	  for seed in $(PATCH_GATE_SEEDS); do \
	    echo "bench-patches-gates: $$name on $$test from random start $$seed"; \
	    start=$$(date +%s); log=$$folder/$$test.random$$seed.log; \
	    $(call gate_sim_run_random,nile_tb,$$sources,+test=$$test $(BENCH_PERIOD),$$log,$$seed) || true; \
	    $(call bench_patch_verdict,bench-patches-gates,$$name run $$test from random start $$seed,$$log,$$start); \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-patches-gates: PASS"; else echo "bench-patches-gates: FAIL"; fi; \
	exit $$failed

# Patched benches for sign-off
# The top's sign-off configuration names these copies as extra benches, so
# they are made before every sign-off run of the top.
SIGNOFF_PATCH_DIR := build/bench_patches_signoff
SIGNOFF_PATCHES := prdata_outside_reads
SIGNOFF_PATCH_BENCHES := $(foreach name,$(SIGNOFF_PATCHES),$(SIGNOFF_PATCH_DIR)/$(name)/tb/nile_tb.sv)

bench-patches-signoff: $(SIGNOFF_PATCH_BENCHES)

$(SIGNOFF_PATCH_DIR)/%/tb/nile_tb.sv: tests/bench/%.patch $(BENCH_FILES)
	@echo "bench-patches-signoff: $*"
	@$(call bench_patch_apply,$*,$(SIGNOFF_PATCH_DIR)/$*)

# Bench cases on mutated copies of the RTL
# Each case names a patch (or the locked bench), its run, a mutant, the
# failure that the run must end with and the mutant's sources. The mutant of
# butterfly 2 takes a parameter, because the other butterflies share its
# module and keep their carry. Its case came as the patch unit_gain_powers and
# is now part of the locked bench's unmap run. Top mutant 5 sets read_remote
# on every access, so a table write ends with the last response on
# apb_prdata.
MUTANT_DIR ?= build/mutants20
BUTTERFLY_CARRY_DIR := $(MUTANT_DIR)/butterfly_2_carry
BUTTERFLY_CARRY_PARAMETER := s/^module chan_fft_butterfly \#($$/&\n  parameter bit CARRY_STUCK = 0,/
BUTTERFLY_CARRY_STUCK := s/assign plus_carry  = rotate ?/assign plus_carry  = rotate | CARRY_STUCK ?/
BUTTERFLY_CARRY_INSTANCE := s/^  ) u_butterfly_2 (/  , .CARRY_STUCK (1\x27b1)) u_butterfly_2 (/
BUTTERFLY_CARRY_SOURCES = $(filter-out rtl/chan/chan_fft.sv rtl/chan/chan_fft_butterfly.sv,$(TOP_RTL)) \
  $(BUTTERFLY_CARRY_DIR)/chan_fft.sv $(BUTTERFLY_CARRY_DIR)/chan_fft_butterfly.sv
READ_REMOTE_DIR := $(MUTANT_DIR)/read_remote_on_writes
READ_REMOTE_STUCK := s/read_remote <= ~pwrite;/read_remote <= 1\x27b1;/
READ_REMOTE_SOURCES = $(filter-out rtl/top/idm_regs.sv,$(TOP_RTL)) $(READ_REMOTE_DIR)/idm_regs.sv

bench-patches-bad:
	@mkdir -p $(BUTTERFLY_CARRY_DIR) $(READ_REMOTE_DIR)
	@sed -e '$(BUTTERFLY_CARRY_PARAMETER)' -e '$(BUTTERFLY_CARRY_STUCK)' rtl/chan/chan_fft_butterfly.sv > $(BUTTERFLY_CARRY_DIR)/chan_fft_butterfly.sv
	@sed -e '$(BUTTERFLY_CARRY_INSTANCE)' rtl/chan/chan_fft.sv > $(BUTTERFLY_CARRY_DIR)/chan_fft.sv
	@test $$(diff rtl/chan/chan_fft_butterfly.sv $(BUTTERFLY_CARRY_DIR)/chan_fft_butterfly.sv | grep -c '^>') = 2 \
	  && test $$(diff rtl/chan/chan_fft.sv $(BUTTERFLY_CARRY_DIR)/chan_fft.sv | grep -c '^>') = 1 \
	  || { echo "bench-patches-bad: the edits of butterfly_2_carry did not apply"; exit 1; }
	@sed -e '$(READ_REMOTE_STUCK)' rtl/top/idm_regs.sv > $(READ_REMOTE_DIR)/idm_regs.sv
	@test $$(diff rtl/top/idm_regs.sv $(READ_REMOTE_DIR)/idm_regs.sv | grep -c '^>') = 1 \
	  || { echo "bench-patches-bad: the edit of read_remote_on_writes did not apply"; exit 1; }
	@failed=0; \
	for case in \
	  "locked#unmap#butterfly_2_carry#line [0-9a-f]* differs from the model#$(BUTTERFLY_CARRY_SOURCES)" \
	  "prdata_outside_reads#tables#read_remote_on_writes#apb_prdata [0-9a-f]* outside a read's completion#$(READ_REMOTE_SOURCES)"; do \
	  IFS='#' read -r name test mutant expected sources <<< "$$case"; \
	  echo "bench-patches-bad: $$name bench on $$test with $$mutant"; \
	  folder=$(PATCH_BENCH_DIR)/$$name.bad; \
	  if ! { $(call bench_patch_apply,$$name,$$folder); }; then \
	    echo "bench-patches-bad: $$name FAILED, the patch does not apply to the bench"; failed=1; continue; \
	  fi; \
	  log=$(MUTANT_DIR)/$$mutant/$$name.$$test.log; start=$$(date +%s); \
	  $(call sim_run,nile_tb,$$sources $(MODELS) $(addprefix $$folder/tb/,$(notdir $(BENCH_FILES))),+test=$$test $(BENCH_PERIOD),$$log) || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q "^ERROR .*$$expected" $$log && ! tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "bench-patches-bad: $$name bench caught $$mutant in run $$test in $$seconds s with $$(grep -c "^ERROR" $$log) errors, first $$(grep -m 1 "^ERROR" $$log)"; \
	  else \
	    echo "bench-patches-bad: $$name FAILED, run $$test did not end with the expected error on $$mutant, see $$log"; tail -3 $$log; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-patches-bad: PASS"; else echo "bench-patches-bad: FAIL"; fi; \
	exit $$failed
