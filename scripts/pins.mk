# Top pins against the pin table

PIN_TABLE := flow/nile_idm/pins.tsv
SUPPLY_TABLE := flow/nile_idm/supply_pins.tsv
PIN_CHECK_DIR := build/checks/pins
PIN_TABLE_BUILD ?=
CHECK_TOP_ABSTRACT ?= build/handoff_work/abstract/nile_idm.lef
# The abstract is written by the hand-off rules from the final top
PIN_BAD_PORT := apb_paddr[0]
PIN_BAD_SHIFT_DBU := 144
PIN_BAD_SHIFT_UM := 0.144
PIN_TOP_NETLIST := build/nile_idm/synth/nile_idm.v

.PHONY: pin-table pin-table-ports pin-table-ports-bad check-pins check-pins-bad \
	pin-table-column check-pins-column check-pins-column-bad

# Write the table again from a checkout of release 2.0 that holds its build
pin-table:
	@test -n "$(PIN_TABLE_BUILD)" || { echo "pin-table: give PIN_TABLE_BUILD, a checkout of release 2.0 with its build"; exit 1; }
	python3 scripts/pin_table.py write --build $(PIN_TABLE_BUILD) --out $(PIN_TABLE) --supply-out $(SUPPLY_TABLE)

# Hold the table against the synthesized top's ports, which needs no layout
pin-table-ports: $(PIN_TOP_NETLIST)
	@python3 scripts/pin_table.py check --table $(PIN_TABLE) --ports $(PIN_TOP_NETLIST)

# The same on a copy of the table without one row, which must fail
pin-table-ports-bad: $(PIN_TOP_NETLIST)
	@mkdir -p $(PIN_CHECK_DIR)
	@grep -v -F "$(PIN_BAD_PORT)	" $(PIN_TABLE) > $(PIN_CHECK_DIR)/short.tsv
	@test $$(( $$(wc -l < $(PIN_TABLE)) - $$(wc -l < $(PIN_CHECK_DIR)/short.tsv) )) -eq 1 \
	  || { echo "pin-table-ports-bad: FAIL, the row of $(PIN_BAD_PORT) was not taken out"; exit 1; }
	@if python3 scripts/pin_table.py check --table $(PIN_CHECK_DIR)/short.tsv --ports $(PIN_TOP_NETLIST) \
	    > $(PIN_CHECK_DIR)/short.log; then \
	  echo "pin-table-ports-bad: FAIL, a table without $(PIN_BAD_PORT) passed"; exit 1; fi
	@grep -F "$(PIN_BAD_PORT) has no row" $(PIN_CHECK_DIR)/short.log | sed "s/^/pin-table-ports-bad: caught, /"

# Compare every pin of the final top DEF and abstract LEF with the tables
check-pins:
	@$(MAKE) --no-print-directory handoff-abstract
	@$(call fresh,$(PIN_CHECK_DIR))
	@failed=0; \
	python3 scripts/pin_table.py check --table $(PIN_TABLE) --supply-table $(SUPPLY_TABLE) --def $(CHECK_TOP_DEF) \
	  | tee $(PIN_CHECK_DIR)/def.txt || failed=1; \
	python3 scripts/pin_table.py check --table $(PIN_TABLE) --supply-table $(SUPPLY_TABLE) --lef $(CHECK_TOP_ABSTRACT) \
	  | tee $(PIN_CHECK_DIR)/lef.txt || failed=1; \
	exit $$failed

# The same on copies with one pin moved one M5 track (0.144 um) east, and on
# a copy of the LEF with one VDD strap moved 0.5 um east, which must all fail
check-pins-bad: check-pins
	@mkdir -p $(PIN_CHECK_DIR)
	@awk -v port="$(PIN_BAD_PORT)" '$$1 == "-" && $$2 == port {found = 1} \
	  found && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") {$$4 += $(PIN_BAD_SHIFT_DBU); found = 0; moved++; $$0 = "        " $$0} \
	  {print} END {if (moved != 1) exit 1}' $(CHECK_TOP_DEF) > $(PIN_CHECK_DIR)/moved.def \
	  || { echo "check-pins-bad: FAIL, $(PIN_BAD_PORT) was not moved in the DEF copy"; exit 1; }
	@awk -v port="$(PIN_BAD_PORT)" '$$1 == "PIN" && $$2 == port {found = 1} \
	  found && $$1 == "RECT" {$$2 += $(PIN_BAD_SHIFT_UM); $$4 += $(PIN_BAD_SHIFT_UM); found = 0; moved++; $$0 = "        " $$0} \
	  {print} END {if (moved != 1) exit 1}' $(CHECK_TOP_ABSTRACT) > $(PIN_CHECK_DIR)/moved.lef \
	  || { echo "check-pins-bad: FAIL, $(PIN_BAD_PORT) was not moved in the LEF copy"; exit 1; }
	@awk '$$1 == "PIN" && $$2 == "VDD" {found = 1} \
	  found && $$1 == "RECT" {$$2 += 0.5; $$4 += 0.5; found = 0; moved++; $$0 = "        " $$0} \
	  {print} END {if (moved != 1) exit 1}' $(CHECK_TOP_ABSTRACT) > $(PIN_CHECK_DIR)/moved_supply.lef \
	  || { echo "check-pins-bad: FAIL, no VDD strap was moved in the LEF copy"; exit 1; }
	@if python3 scripts/pin_table.py check --table $(PIN_TABLE) --supply-table $(SUPPLY_TABLE) --lef $(PIN_CHECK_DIR)/moved_supply.lef \
	    > $(PIN_CHECK_DIR)/moved_supply.log; then \
	  echo "check-pins-bad: FAIL, the LEF copy with a VDD strap moved passed"; exit 1; fi
	@grep -m 1 "supply VDD has" $(PIN_CHECK_DIR)/moved_supply.log | sed "s/^/check-pins-bad: supply caught, /"
	@for kind in def lef; do \
	  if python3 scripts/pin_table.py check --table $(PIN_TABLE) --supply-table $(SUPPLY_TABLE) --$$kind $(PIN_CHECK_DIR)/moved.$$kind \
	      > $(PIN_CHECK_DIR)/moved_$$kind.log; then \
	    echo "check-pins-bad: FAIL, the $$kind copy with $(PIN_BAD_PORT) moved passed"; exit 1; fi; \
	  grep -F "$(PIN_BAD_PORT) is" $(PIN_CHECK_DIR)/moved_$$kind.log | sed "s/^/check-pins-bad: $$kind caught, /"; \
	done

# Column derivative
# Its tables are written from a release build of this commit, and its checks
# run the top's on the derivative's final DEF and hand-off abstract. The bad
# copies move the pin by the kit's M5 pitch, 0.048 um.
PIN_COLUMN_TABLE ?= flow/nile_idm_column/pins.tsv
SUPPLY_COLUMN_TABLE ?= flow/nile_idm_column/supply_pins.tsv
PIN_COLUMN_DEF ?= $(COLUMN_FINAL)/nile_idm_column.def
PIN_COLUMN_VARS = PIN_TABLE=$(PIN_COLUMN_TABLE) SUPPLY_TABLE=$(SUPPLY_COLUMN_TABLE) PIN_CHECK_DIR=$(COLUMN_CHECKS_DIR)/pins \
  CHECK_TOP_DEF=$(PIN_COLUMN_DEF) CHECK_TOP_ABSTRACT=build/handoff_column_work/abstract/nile_idm_column.lef \
  PIN_BAD_SHIFT_DBU=48 PIN_BAD_SHIFT_UM=0.048 $(HANDOFF_COLUMN_VARS)

# Write the tables from a checkout of this commit that holds the derivative's build
pin-table-column:
	@test -n "$(PIN_TABLE_BUILD)" || { echo "pin-table-column: give PIN_TABLE_BUILD, a checkout with the derivative's release build"; exit 1; }
	python3 scripts/pin_table.py write --level nile_idm_column --build $(PIN_TABLE_BUILD) \
	  --out $(PIN_COLUMN_TABLE) --supply-out $(SUPPLY_COLUMN_TABLE)

check-pins-column:
	@$(MAKE) --no-print-directory $(PIN_COLUMN_VARS) check-pins

check-pins-column-bad:
	@$(MAKE) --no-print-directory $(PIN_COLUMN_VARS) check-pins-bad
