# Tool commands

# Threads
SYNTH_THREADS := 4
EQUIV_THREADS := 4
SIM_THREADS := 4
FLOW_THREADS := 8

# Synthesis, set by the SYNTH_* variables of tools/synth.tcl
SYNTH := gatesyn tools/synth.tcl

# Print the script's own lines and the notes on the clock
SYNTH_SUMMARY := grep -E "^synth:|FLOW-04[0-2]"

# Place and route, on OpenROAD's command line and Tcl
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit

# Read the router's databases with the router itself, since OpenROAD can't
CHECK_TOOL := laypnr

# Simulation
# $(1) top, $(2) source files, $(3) plusargs, $(4) log
sim_run = poppy sim --threads $(SIM_THREADS) --top $(1) --seed 1 $(2) $(3) > $(4) 2>&1

# Equivalence of a netlist with the RTL
# $(1) level, $(2) top, $(3) netlist, $(4) synthesis stages, $(5) clocks, $(6) macros, $(7) RTL
equiv_run = env EQCHECK_THREADS=$(EQUIV_THREADS) tools/eqcheck.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

# Files that the equivalence step depends on
EQUIV_SCRIPTS := tools/eqcheck.sh tools/drop_ports.py

# Four-state simulation for the reset check
FOUR_STATE_SIM := poppy sim --threads $(SIM_THREADS) --seed 1

# Unit bench with a parameter set
# $(1) top, $(2) parameter=value, $(3) source files, $(4) plusargs, $(5) log
unit_sim_run = poppy sim --threads $(SIM_THREADS) --top $(1) --seed 1 -G$(2) $(3) $(4) > $(5) 2>&1

# Gate-level runs of the final netlists on the kit's cell models, from X
# Each command compiles and runs at once, given --top, -f and plusargs.
SCAN_SIMULATOR := poppy sim --threads $(SIM_THREADS) --seed 1 -nospecify --timescale 1ns/1ps

# Start the idle window from a random state, as the block powers up. From X,
# the flops' internal power came out 0.31 mW lower.
IDLE_SIMULATOR := $(SCAN_SIMULATOR) --two-state=random:1 --two-state-module nile_idm
