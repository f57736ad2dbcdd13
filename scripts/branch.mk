# Bank branch clock path checks

BRANCH_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
BRANCH_DIR := $(CHECKS_DIR)/bank_branch
BRANCH_LIBERTY = $(CHECK_LIBERTY) $(CHECK_KIT)/lib/NLDM/fakeregfile_128x64.lib
BRANCH_CHECK = python3 scripts/check_bank_branch.py --liberty $(BRANCH_LIBERTY) --

.PHONY: check-bank-branch check-bank-branch-synth check-bank-branch-bad

# Routed top, or any flat netlist of it given as BRANCH_NETLIST
check-bank-branch:
	@$(BRANCH_CHECK) $(BRANCH_NETLIST)

check-bank-branch-synth: synth-top
	@$(BRANCH_CHECK) $(TOP_SYNTH)/nile_idm.v

# Broken copies of the synthesized top, which must fail
# The first copy clocks every bank gate from the branch gate's input, which
# also leaves the branch gate without loads, so it counts 32 pins and the idle
# gate as 33 faults. The second bypasses the write gate of bank 5 alone. The
# others cut the branch gate's output, give one gate an unknown cell and close
# one gate's clock on itself, and none of their paths can be traced.
BRANCH_BAD_CASES := \
  "all bypass \d+\]\.u_(write|read) 33 faults MISSES THE BRANCH GATE" \
  "bank5 bypass 5\]\.u_write 1 fault, MISSES THE BRANCH GATE" \
  "cut undriven - 33 faults is undriven" \
  "unknown unknown 0\]\.u_read 1 fault, has no driver of known cells" \
  "loop loop 12\]\.u_write 1 fault, loop at net"

check-bank-branch-bad: synth-top
	@$(call fresh,$(BRANCH_DIR))
	@failed=0; \
	for case in $(BRANCH_BAD_CASES); do \
	  read -r name fault gates count unit expected <<< "$$case"; \
	  netlist=$(BRANCH_DIR)/$$name.v; \
	  python3 scripts/break_bank_branch.py $(TOP_SYNTH)/nile_idm.v $$netlist --fault $$fault --gates "$$gates"; \
	  if $(BRANCH_CHECK) $$netlist > $(BRANCH_DIR)/$$name.log 2>&1; then \
	    echo "check-bank-branch-bad: $$name passed the check, which must fail it"; failed=1; \
	  elif grep -q "FAIL, $$count $${unit%,}," $(BRANCH_DIR)/$$name.log && grep -q "$$expected" $(BRANCH_DIR)/$$name.log; then \
	    echo "check-bank-branch-bad: $$name failed as it must, $$(grep -m 1 "$$expected" $(BRANCH_DIR)/$$name.log)"; \
	  else \
	    echo "check-bank-branch-bad: $$name failed for another reason, see $(BRANCH_DIR)/$$name.log"; tail -3 $(BRANCH_DIR)/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

ci: check-bank-branch-synth check-bank-branch-bad
