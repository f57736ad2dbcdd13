# Nile-IDM build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/branch.mk
include scripts/margins.mk
include scripts/recovery.mk
include scripts/spares.mk
include tests/tests.mk
include scripts/baseline.mk
include scripts/placed.mk
include scripts/pins.mk
include scripts/port_timing.mk
include scripts/def_compare.mk
include scripts/column.mk

STAMP := scripts/stamp.sh
SIGNOFF := signoff

# Files of a design, from its JSON
# $(1) level, $(2) key, such as files or bench.files
design_files = $(shell python3 -c 'import glob, json, sys; \
  value = json.load(open(sys.argv[1])); \
  [value := value[key] for key in sys.argv[2].split(".")]; \
  print(" ".join(path for pattern in value for path in sorted(glob.glob(pattern))))' designs/$(1).json $(2))

CHAN_RTL := $(call design_files,nile_chan,files)
TOP_RTL := $(call design_files,nile_idm,files)
BENCH_FILES := $(call design_files,nile_idm,bench.files)
BENCH_TESTS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nile_idm.json"))["bench"]["plusargs"]))'))
MODELS := $(sort $(wildcard models/*.sv))

# The bench takes the sample period as sign-off gives it, from the design file
SMP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/nile_idm.json"))["clocks"][0]["period_ns"])')
BENCH_PERIOD := +period_ns=$(SMP_PERIOD_NS)

CHAN_MACROS := fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
TOP_MACROS := fakeregfile_128x64
CHAN_UNITS := chan_capture chan_fft chan_power chan_bins chan_table chan_clock

CHAN_SYNTH := build/nile_chan/synth
TOP_SYNTH := build/nile_idm/synth
CHAN_PLACED_DEF := $(CHAN_PNR)/7_global_place.def
BENCH_DIR := build/signoff/bench

.PHONY: release handoff four-state unit-fft ci signoff synth-chan synth-top synth-widths synth-chan-width equiv-chan bench early early-chan early-top \
	early-column signoff-column ci-checks-column \
	ci-checks-chan ci-checks-top macro-models signoff-chan signoff-top FORCE

# Synthesis
# The FFT word width is the partition's only parameter. Other widths than the
# RTL's are built beside the main netlist, which the layout reads.
synth-chan: $(CHAN_SYNTH)/nile_chan.v

synth-top: $(TOP_SYNTH)/nile_idm.v

synth-widths:
	$(MAKE) synth-chan-width FFT_WIDTH=16
	$(MAKE) synth-chan-width FFT_WIDTH=20

# $(1) level, $(2) folder, $(3) top, $(4) RTL, $(5) macros, $(6) kept modules, $(7) black boxes, $(8) parameters
define synth_step
	@mkdir -p $(2)
	@$(STAMP) $(2)/synth.stamp --in $(4) constraints/$(1).sdc tools/synth.tcl --out $(2)/$(1).v -- \
	  env SYNTH_TOP=$(3) SYNTH_FILES="$(4)" SYNTH_SDC=constraints/$(1).sdc \
	  SYNTH_NETLIST=$(2)/$(1).v SYNTH_REPORTS=$(2)/reports SYNTH_STAGES=$(2)/stages \
	  SYNTH_MACROS="$(5)" SYNTH_KEEP="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_PARAMETERS="$(8)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) bash -c '$(SYNTH) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
	    $(SYNTH_SUMMARY) $(2)/synth.log; cat $(2)/reports/vt.txt'
endef

$(CHAN_SYNTH)/nile_chan.v: FORCE
	$(call synth_step,nile_chan,$(CHAN_SYNTH),nile_chan,$(CHAN_RTL),$(CHAN_MACROS),$(CHAN_UNITS),none,none)

$(TOP_SYNTH)/nile_idm.v: FORCE
	$(call synth_step,nile_idm,$(TOP_SYNTH),nile_idm,$(TOP_RTL),$(TOP_MACROS),none,nile_chan,none)

synth-chan-width: FORCE
	$(call synth_step,nile_chan,$(CHAN_SYNTH)/width$(FFT_WIDTH),nile_chan,$(CHAN_RTL),$(CHAN_MACROS),$(CHAN_UNITS),none,FFT_WIDTH=$(FFT_WIDTH))

# Equivalence of the partition's last CI netlist with the RTL
equiv-chan: $(CHAN_LAST_NETLIST) $(CHAN_SYNTH)/nile_chan.v
	@$(STAMP) build/eq/nile_chan.stamp --in $(CHAN_LAST_NETLIST) $(CHAN_RTL) $(CHAN_SYNTH)/stages $(EQUIV_SCRIPTS) -- \
	  $(call equiv_run,nile_chan,nile_chan,$(CHAN_LAST_NETLIST),$(CHAN_SYNTH)/stages,clk_smp,$(CHAN_MACROS),$(CHAN_RTL))

# Simulation of every bench run on the RTL
bench: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_TESTS)))

$(BENCH_DIR)/%.log: FORCE
	@mkdir -p $(BENCH_DIR)
	@echo "bench: $*"
	@$(STAMP) $(BENCH_DIR)/$*.stamp --in $(TOP_RTL) $(MODELS) $(BENCH_FILES) -- bash -c \
	  '$(call sim_run,nile_tb,$(TOP_RTL) $(MODELS) $(BENCH_FILES),+test=$* $(BENCH_PERIOD),$@) || true; \
	   tail -1 $@; tail -1 $@ | grep -qx "BENCH PASS"'

# Four-state reset check of the top from an unknown start
four-state:
	SIM="$(FOUR_STATE_SIM)" FOUR_STATE_LOG=build/tb/four_state.log FOUR_STATE_PLUSARGS="$(BENCH_PERIOD)" tests/four_state.sh

# FFT unit bench against the arithmetic of the specification, at each width
FFT_UNIT_DIR := build/unit/fft
FFT_UNIT_FILES := $(MODELS) rtl/common/sram_tp_*.sv rtl/chan/chan_fft*.sv tests/unit/chan_fft_tb.sv

unit-fft:
	@mkdir -p $(FFT_UNIT_DIR)
	@for width in 16 18 20; do \
	  echo "unit-fft: width $$width"; \
	  python3 tests/unit/chan_fft_vectors.py $(FFT_UNIT_DIR)/w$$width --width $$width; \
	  $(call unit_sim_run,chan_fft_tb,WIDTH=$$width,$(FFT_UNIT_FILES),+vectors=$(FFT_UNIT_DIR)/w$$width,$(FFT_UNIT_DIR)/w$$width.log) || { tail -5 $(FFT_UNIT_DIR)/w$$width.log; exit 1; }; \
	  tail -1 $(FFT_UNIT_DIR)/w$$width.log; \
	done

# Constraints and taps before routing, the partition on its placed DEF
early: early-chan early-top early-column

early-chan: place-chan
	$(SIGNOFF) run signoff/nile_chan.toml --early $(CHAN_PLACED_DEF) --out build/signoff/nile_chan.early

early-top: synth-top
	$(SIGNOFF) run signoff/nile_idm.toml --early $(TOP_SYNTH)/nile_idm.v --out build/signoff/nile_idm.early

early-column: synth-top
	$(SIGNOFF) run signoff/nile_idm_column.toml --early $(TOP_SYNTH)/nile_idm.v --out build/signoff/nile_idm_column.early

# Continuous integration
ci-checks-chan:
	$(SIGNOFF) run signoff/nile_chan.toml --only lock,design,bench,faults,coverage,mutants --out build/signoff/nile_chan.ci

ci-checks-top:
	$(SIGNOFF) run signoff/nile_idm.toml --only lock,design,bench,faults,coverage,mutants --out build/signoff/nile_idm.ci

# The column derivative has the top's RTL, bench and faults, which the top's
# run above checks, so CI holds only its own configuration to the lock.
ci-checks-column:
	$(SIGNOFF) run signoff/nile_idm_column.toml --only lock,design --out build/signoff/nile_idm_column.ci

macro-models:
	python3 scripts/check_macro_models.py

ci: ci-checks-chan ci-checks-top ci-checks-column bench bench-mask four-state unit-fft synth-chan place-chan equiv-chan early macro-models floorplan-check pin-table-ports pin-table-ports-bad
	@echo "ci: passed"

# Sign-off from committed files, partition first
# Each whole run renews its figures in the run record.
SIGNOFF_FLAGS ?= --record

signoff-chan: synth-chan layout-chan
	$(SIGNOFF) run signoff/nile_chan.toml $(SIGNOFF_FLAGS) --out build/signoff/nile_chan

# The top's routed layout is extracted by sign-off first, and the timing ECO
# then pads its last hold paths on those parasitics before the whole run.
# The fill stage and the ECO both write the final layout, so both run again,
# in this order.
TOP_ROUTED_RUN := build/signoff/nile_idm.routed

signoff-top: signoff-chan synth-top
	rm -f $(TOP_PNR)/12_final.odb $(TOP_PNR)/13_eco.odb
	$(MAKE) layout-top
	$(SIGNOFF) run signoff/nile_idm.toml --only parasitics --out $(TOP_ROUTED_RUN)
	$(MAKE) eco-top FLOW_ECO_RUN_nile_idm=$(TOP_ROUTED_RUN)
	$(SIGNOFF) run signoff/nile_idm.toml $(SIGNOFF_FLAGS) --out build/signoff/nile_idm

# The column derivative is signed off as the top is, after it
COLUMN_ROUTED_RUN := build/signoff/nile_idm_column.routed

signoff-column: signoff-top
	rm -f $(COLUMN_PNR)/12_final.odb $(COLUMN_PNR)/13_eco.odb
	$(MAKE) layout-column
	$(SIGNOFF) run signoff/nile_idm_column.toml --only parasitics --out $(COLUMN_ROUTED_RUN)
	$(MAKE) eco-column FLOW_ECO_RUN_nile_idm_column=$(COLUMN_ROUTED_RUN)
	$(SIGNOFF) run signoff/nile_idm_column.toml $(SIGNOFF_FLAGS) --out build/signoff/nile_idm_column

# Release bars on every configuration, on the layouts of the last sign-off
release:
	$(SIGNOFF) run signoff/nile_chan.toml --release --out build/signoff/nile_chan.release
	$(SIGNOFF) run signoff/nile_idm.toml --release --out build/signoff/nile_idm.release
	$(SIGNOFF) run signoff/nile_idm_column.toml --release --out build/signoff/nile_idm_column.release

# Small pictures of the routed tops for the README
doc/images/nile_idm_small.png: doc/images/nile_idm_final.png
	convert $< -resize 540x $@

doc/images/nile_idm_column_small.png: doc/images/nile_idm_column_final.png
	convert $< -resize x540 $@

# Hand-off set for chip integration, from the final layouts and the sign-off
# runs' netlists and parasitics
handoff: layout-chan layout-top

include scripts/handoff.mk

# Own checks run after both sign-off runs; -k lets every check report, and
# the channel mask run and the hand-off set follow even where a check failed
signoff: signoff-column
	@failed=0; \
	$(MAKE) -k checks || failed=1; \
	$(MAKE) checks-column || failed=1; \
	$(MAKE) bench-mask || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) handoff-column || failed=1; \
	exit $$failed

FORCE:
