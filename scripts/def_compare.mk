# Final layouts against an earlier build's

DEF_BASE ?=
DEF_COMPARE_DIR := build/checks/def_compare
DEF_LEVELS := nile_chan nile_idm

.PHONY: def-compare def-compare-bad

# Compare both levels' final DEFs with those of the build in DEF_BASE
def-compare:
	@test -n "$(DEF_BASE)" || { echo "def-compare: give DEF_BASE, the build folder of the earlier layouts"; exit 1; }
	@failed=0; \
	for level in $(DEF_LEVELS); do \
	  python3 scripts/def_compare.py --old $(DEF_BASE)/$$level/final/$$level.def --new build/$$level/final/$$level.def || failed=1; \
	done; \
	exit $$failed

# The same on a copy of the top's DEF with one cell moved by a site, which must fail
def-compare-bad:
	@mkdir -p $(DEF_COMPARE_DIR)
	@awk '!moved && match($$0, / \+ PLACED \( [0-9]+ /) { \
	    x = substr($$0, RSTART + 12, RLENGTH - 13) + 54; \
	    $$0 = substr($$0, 1, RSTART + 11) x substr($$0, RSTART + RLENGTH - 1); moved = 1 } {print} \
	  END {if (!moved) exit 1}' build/nile_idm/final/nile_idm.def > $(DEF_COMPARE_DIR)/moved.def \
	  || { echo "def-compare-bad: FAIL, no placed cell to move"; exit 1; }
	@if python3 scripts/def_compare.py --old build/nile_idm/final/nile_idm.def --new $(DEF_COMPARE_DIR)/moved.def \
	    > $(DEF_COMPARE_DIR)/moved.log; then \
	  echo "def-compare-bad: FAIL, the moved cell was not seen"; cat $(DEF_COMPARE_DIR)/moved.log; exit 1; \
	fi
	@grep -A2 "DIFFERS" $(DEF_COMPARE_DIR)/moved.log
	@echo "def-compare-bad: PASS, the moved cell fails the comparison"
