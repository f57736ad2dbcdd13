# Spare cell checks

SPARES_DIR := $(CHECKS_DIR)/spares
SPARES_DEF_nile_chan ?= $(CHECK_CHAN_FINAL)/nile_chan.def
SPARES_DEF_nile_idm ?= $(CHECK_TOP_FINAL)/nile_idm.def
SPARES_RECORD_nile_chan ?= $(CHAN_PNR)/spares.tsv
SPARES_RECORD_nile_idm ?= $(TOP_PNR)/spares.tsv
SPARES_DEF_nile_idm_column ?= build/nile_idm_column/final/nile_idm_column.def
SPARES_RECORD_nile_idm_column ?= build/nile_idm_column/pnr/spares.tsv
SPARES_LEVELS ?= nile_chan nile_idm
SPARES_FLAGS ?=

# Spares taken by a metal-only change, and the kinds whose reach is only reported
SPARES_TAKEN_nile_idm ?=
SPARES_FIGURE_ONLY_nile_idm ?=

.PHONY: check-spares check-spares-bad check-spares-taken-bad

# $(1) level, $(2) DEF, $(3) output folder, $(4) list of taken spares
spares_check = python3 scripts/check_spares.py --level $(1) --settings flow/$(1)/settings.tcl \
  --def $(2) --record $(SPARES_RECORD_$(1)) $(addprefix --lef ,$(CHECK_CELL_LEF)) \
  $(addprefix --taken ,$(4)) $(addprefix --figure-only ,$(SPARES_FIGURE_ONLY_$(1))) $(SPARES_FLAGS) --out $(3)

# Count, reach and intactness on each final layout
# $(1) level
define spares_level
echo "check-spares: $(1)"; \
$(call spares_check,$(1),$(SPARES_DEF_$(1)),$(SPARES_DIR)/$(1),$(SPARES_TAKEN_$(1))) --rst $(SPARES_DIR)/$(1)/groups.rst \
  2>&1 | tee $(SPARES_DIR)/$(1).log || failed=1;
endef

check-spares:
	@rm -rf $(SPARES_DIR); mkdir -p $(SPARES_DIR); failed=0; \
	$(foreach level,$(SPARES_LEVELS),$(call spares_level,$(level))) \
	[ $$failed -eq 0 ] || { echo "check-spares: FAIL, logs in $(SPARES_DIR)"; exit 1; }; \
	echo "check-spares: PASS"

# Broken copies of both layouts, which must fail
# The top loses one whole group with its pins, so every cell of the group must
# be reported missing. The partition has one spare moved by one site, which
# must be reported as moved.
SPARES_BAD_DIR := $(CHECKS_DIR)/spares_bad
SPARES_BAD_GROUP ?= g00
SPARES_BAD_MOVE ?= g00:nand2

check-spares-bad:
	@rm -rf $(SPARES_BAD_DIR); mkdir -p $(SPARES_BAD_DIR); failed=0; \
	python3 scripts/break_spares.py $(SPARES_DEF_nile_idm) $(SPARES_BAD_DIR)/nile_idm.def \
	  --record $(SPARES_RECORD_nile_idm) --delete-group $(SPARES_BAD_GROUP); \
	expected=$$(awk -F'\t' '$$1 == "$(SPARES_BAD_GROUP)"' $(SPARES_RECORD_nile_idm) | wc -l); \
	if $(call spares_check,nile_idm,$(SPARES_BAD_DIR)/nile_idm.def,$(SPARES_BAD_DIR)/nile_idm,$(SPARES_TAKEN_nile_idm)) \
	    > $(SPARES_BAD_DIR)/nile_idm.log 2>&1; then \
	  echo "check-spares-bad: the top without $(SPARES_BAD_GROUP) passed the check, which must fail it"; failed=1; \
	else \
	  missing=$$(grep -c "FAIL intact: spare_$(SPARES_BAD_GROUP)_.* is recorded but not in the layout" $(SPARES_BAD_DIR)/nile_idm.log || true); \
	  if [ "$$missing" -eq "$$expected" ] && [ "$$expected" -gt 0 ]; then \
	    echo "check-spares-bad: the top without $(SPARES_BAD_GROUP) failed as it must, $$missing of $$expected cells missing, $$(tail -1 $(SPARES_BAD_DIR)/nile_idm.log)"; \
	  else \
	    echo "check-spares-bad: the top without $(SPARES_BAD_GROUP) failed for another reason, $$missing of $$expected cells reported missing, see $(SPARES_BAD_DIR)/nile_idm.log"; failed=1; \
	  fi; \
	fi; \
	python3 scripts/break_spares.py $(SPARES_DEF_nile_chan) $(SPARES_BAD_DIR)/nile_chan.def \
	  --record $(SPARES_RECORD_nile_chan) --move $(SPARES_BAD_MOVE) | tee $(SPARES_BAD_DIR)/break.log; \
	moved=$$(sed -n 's/^break_spares: moved \(\S*\) .*/\1/p' $(SPARES_BAD_DIR)/break.log); \
	if $(call spares_check,nile_chan,$(SPARES_BAD_DIR)/nile_chan.def,$(SPARES_BAD_DIR)/nile_chan,$(SPARES_TAKEN_nile_chan)) \
	    > $(SPARES_BAD_DIR)/nile_chan.log 2>&1; then \
	  echo "check-spares-bad: the partition with $$moved moved passed the check, which must fail it"; failed=1; \
	elif [ -n "$$moved" ] && grep -q "FAIL intact: $$moved moved" $(SPARES_BAD_DIR)/nile_chan.log; then \
	  echo "check-spares-bad: the partition with $$moved moved failed as it must, $$(grep -m 1 "FAIL intact: $$moved moved" $(SPARES_BAD_DIR)/nile_chan.log)"; \
	else \
	  echo "check-spares-bad: the partition with $$moved moved failed for another reason, see $(SPARES_BAD_DIR)/nile_chan.log"; failed=1; \
	fi; \
	[ $$failed -eq 0 ] || { echo "check-spares-bad: FAIL"; exit 1; }; \
	echo "check-spares-bad: PASS"

# Broken copies of the list of taken spares, which must fail on the top that
# the list belongs to
# The list itself must pass first, so that each failure comes from the break.
# The first copy leaves out one taken spare, whose pins must be reported off
# its group's ties. The second adds an untaken spare of the same group, which
# must be reported still on its tie net.
SPARES_TAKEN_BAD_DIR := $(CHECKS_DIR)/spares_taken_bad
SPARES_TAKEN_BAD_DROP ?=
SPARES_TAKEN_BAD_ADD ?=

check-spares-taken-bad:
	@list=$(SPARES_TAKEN_nile_idm); record=$(SPARES_RECORD_nile_idm); bad=$(SPARES_TAKEN_BAD_DIR); \
	if [ -z "$$list" ] || [ ! -f "$$list" ] || [ ! -f "$$record" ]; then \
	  echo "check-spares-taken-bad: needs SPARES_TAKEN_nile_idm and $$record, got '$$list'"; exit 1; \
	fi; \
	rm -rf $$bad; mkdir -p $$bad; failed=0; \
	dropped="$(SPARES_TAKEN_BAD_DROP)"; added="$(SPARES_TAKEN_BAD_ADD)"; \
	[ -n "$$dropped" ] || dropped=$$(awk -F'\t' 'NR > 1 && NF { print $$1; exit }' $$list); \
	group=$$(awk -F'\t' -v name="$$dropped" 'NR > 1 && $$1 == name { print $$2; exit }' $$list); \
	[ -n "$$added" ] || added=$$(awk -F'\t' -v group="$$group" 'FNR == NR { listed[$$1]; next } \
	  $$1 == group && $$6 != "tie" && !($$5 in listed) { print $$5; exit }' $$list $$record); \
	if [ -z "$$dropped" ] || [ -z "$$group" ] || [ -z "$$added" ]; then \
	  echo "check-spares-taken-bad: $$list gives no spare to leave out, or its group no untaken spare to add"; exit 1; \
	fi; \
	if ! $(call spares_check,nile_idm,$(SPARES_DEF_nile_idm),$$bad/given,$$list) > $$bad/given.log 2>&1; then \
	  echo "check-spares-taken-bad: the top fails the check with $$list as given, see $$bad/given.log"; exit 1; \
	fi; \
	echo "check-spares-taken-bad: the top passes with $$list, now leaving out $$dropped and adding $$added of $$group"; \
	awk -F'\t' -v name="$$dropped" '$$1 != name' $$list > $$bad/without.tsv; \
	if $(call spares_check,nile_idm,$(SPARES_DEF_nile_idm),$$bad/without,$$bad/without.tsv) > $$bad/without.log 2>&1; then \
	  echo "check-spares-taken-bad: the list without $$dropped passed the check, which must fail it"; failed=1; \
	elif grep -q "FAIL intact: $$dropped pin .* which no tie of $$group drives" $$bad/without.log; then \
	  echo "check-spares-taken-bad: the list without $$dropped failed as it must, $$(grep -m 1 "FAIL intact: $$dropped pin" $$bad/without.log), $$(tail -1 $$bad/without.log)"; \
	else \
	  echo "check-spares-taken-bad: the list without $$dropped failed for another reason, see $$bad/without.log"; failed=1; \
	fi; \
	{ awk 1 $$list; awk -F'\t' -v name="$$added" '$$5 == name { print $$5 "\t" $$1 "\t" $$6 "\t" $$7 "\tleft on its ties"; exit }' $$record; } \
	  > $$bad/tied.tsv; \
	if $(call spares_check,nile_idm,$(SPARES_DEF_nile_idm),$$bad/tied,$$bad/tied.tsv) > $$bad/tied.log 2>&1; then \
	  echo "check-spares-taken-bad: the list with $$added passed the check, which must fail it"; failed=1; \
	elif grep -q "FAIL taken: $$added pin .* is still on the tie net" $$bad/tied.log; then \
	  echo "check-spares-taken-bad: the list with $$added failed as it must, $$(grep -m 1 "FAIL taken: $$added pin" $$bad/tied.log), $$(tail -1 $$bad/tied.log)"; \
	else \
	  echo "check-spares-taken-bad: the list with $$added failed for another reason, see $$bad/tied.log"; failed=1; \
	fi; \
	[ $$failed -eq 0 ] || { echo "check-spares-taken-bad: FAIL"; exit 1; }; \
	echo "check-spares-taken-bad: PASS"
