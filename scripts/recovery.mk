# Hold buffer count and idle power of the routed block

.PHONY: check-hold-buffers check-hold-buffers-bad check-idle-power check-idle-power-bad

# Kit views at the typical corner, for power
CHECK_TT_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,RVT LVT SLVT,$(firstword $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_2*))))
CHECK_MODELS := $(sort $(wildcard models/*.sv))

# Hold buffers of the top by endpoint kind
# Release 2.1 holds the total to release 1.4's 675, and the bank share is
# off unless given, for example HOLD_MAX_BANK=350.
HOLD_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
HOLD_PARTITION_NETLIST ?= $(CHAN_SIGNOFF)/layout/final.v
HOLD_LIBERTY ?= $(CHECK_LIBERTY)
HOLD_MAX_TOTAL ?= 675
HOLD_MAX_BANK ?=
HOLD_LABEL ?= $(notdir $(TOP_SIGNOFF))
HOLD_COMMAND = python3 scripts/hold_buffers.py --top nile_idm $(addprefix --liberty ,$(HOLD_LIBERTY)) \
  $(addprefix --model ,$(CHECK_MODELS)) --netlist $(HOLD_PARTITION_NETLIST)

check-hold-buffers:
	@$(call fresh,$(CHECKS_DIR)/hold_buffers)
	$(HOLD_COMMAND) --netlist $(HOLD_NETLIST) --label $(HOLD_LABEL) \
	  $(if $(HOLD_MAX_TOTAL),--max-total $(HOLD_MAX_TOTAL)) $(if $(HOLD_MAX_BANK),--max-bank $(HOLD_MAX_BANK)) \
	  --out $(CHECKS_DIR)/hold_buffers

# Bad inputs, each of which must fail: a top with a cell that no Liberty
# holds, and the real top under limits that it exceeds
HOLD_BAD_DIR := $(CHECKS_DIR)/hold_buffers_bad

check-hold-buffers-bad:
	@$(call fresh,$(HOLD_BAD_DIR))
	@printf '%s\n' '// Top with an unknown cell, written by scripts/recovery.mk' \
	  'module nile_idm (clk_smp, scan_in, scan_out);' ' input clk_smp;' ' input scan_in;' ' output scan_out;' \
	  ' wire net1;' ' wire net2;' ' BUFx2_ASAP7_75t_R hold1 (.A(scan_in), .Y(net1));' \
	  ' MYSTERYx1_ASAP7_75t_R u_odd (.A(net1), .Y(net2));' \
	  ' SDFHx1_ASAP7_75t_R u_flop (.CLK(clk_smp), .D(1'"'"'b0), .SE(1'"'"'b1), .SI(net2), .QN(scan_out));' \
	  'endmodule' > $(HOLD_BAD_DIR)/unknown_cell.v
	@if $(HOLD_COMMAND) --netlist $(HOLD_BAD_DIR)/unknown_cell.v --label unknown_cell \
	    --out $(HOLD_BAD_DIR)/unknown_cell > $(HOLD_BAD_DIR)/unknown_cell.log 2>&1; then \
	  echo "check-hold-buffers-bad: FAIL the unknown cell passed"; exit 1; fi
	@grep "FAIL" $(HOLD_BAD_DIR)/unknown_cell.log | head -3
	@grep -q "unknown cell MYSTERYx1_ASAP7_75t_R" $(HOLD_BAD_DIR)/unknown_cell.log
	@if $(HOLD_COMMAND) --netlist $(HOLD_NETLIST) --label over_limits --max-total 100 --max-bank 10 \
	    --out $(HOLD_BAD_DIR)/over_limits > $(HOLD_BAD_DIR)/over_limits.log 2>&1; then \
	  echo "check-hold-buffers-bad: FAIL the limits passed"; exit 1; fi
	@grep "FAIL" $(HOLD_BAD_DIR)/over_limits.log | head -3
	@grep -q "over the limit of 100" $(HOLD_BAD_DIR)/over_limits.log
	@echo "check-hold-buffers-bad: PASS, both bad inputs failed"

# Idle power at the typical corner from a gate-level window of the routed
# block: the top without its partitions, and the whole block flat
IDLE_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
IDLE_PARTITION_NETLIST ?= $(CHAN_SIGNOFF)/layout/final.v
IDLE_TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/TT.spef
IDLE_PARTITION_SPEF ?= $(CHAN_SIGNOFF)/parasitics/TT.spef
IDLE_PARTITION_LIBERTY ?= $(CHAN_VIEWS)/nile_chan_tt.lib
IDLE_POWER_LIBERTY ?= $(CHECK_TT_LIBERTY) $(CHECK_KIT)/lib/NLDM/fakeregfile_128x64.lib
IDLE_POWER_TOOL ?= $(CHECK_STA)
IDLE_SETTLE ?= 1000
IDLE_WINDOW ?= 2000
IDLE_MAX_TOP_MW ?=
IDLE_COMMAND = python3 scripts/idle_power.py --top nile_idm \
  --netlist $(IDLE_PARTITION_NETLIST) --netlist $(IDLE_TOP_NETLIST) \
  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --cell-model ,$(CHECK_CELL_MODELS)) \
  $(addprefix --power-liberty ,$(IDLE_POWER_LIBERTY)) --partition-liberty $(IDLE_PARTITION_LIBERTY) \
  --top-spef $(IDLE_TOP_SPEF) --partition-spef $(IDLE_PARTITION_SPEF) $(addprefix --partition ,$(CHECK_PARTITIONS)) \
  --bench tests/idle/idle_tb.sv --simulator "$(IDLE_SIMULATOR)" \
  --power-tool "$(IDLE_POWER_TOOL)" --threads $(CHECK_THREADS) --settle $(IDLE_SETTLE) --window $(IDLE_WINDOW)

check-idle-power:
	@$(call fresh,$(CHECKS_DIR)/idle_power)
	$(IDLE_COMMAND) $(if $(IDLE_MAX_TOP_MW),--max-top-mw $(IDLE_MAX_TOP_MW)) --out $(CHECKS_DIR)/idle_power

# Bad input, which must fail: a VCD that holds none of the design's nets
IDLE_BAD_DIR := $(CHECKS_DIR)/idle_power_bad

check-idle-power-bad:
	@$(call fresh,$(IDLE_BAD_DIR))
	@printf '%s\n' '$$timescale 1ps $$end' '$$scope module idle_tb $$end' '$$scope module dut $$end' \
	  '$$var wire 1 ! other $$end' '$$upscope $$end' '$$upscope $$end' '$$enddefinitions $$end' '#0' '0!' '#1000' '1!' \
	  > $(IDLE_BAD_DIR)/empty.vcd
	@if $(IDLE_COMMAND) --vcd $(IDLE_BAD_DIR)/empty.vcd --out $(IDLE_BAD_DIR)/run > $(IDLE_BAD_DIR)/run.log 2>&1; then \
	  echo "check-idle-power-bad: FAIL the empty VCD passed"; exit 1; fi
	@grep "FAIL" $(IDLE_BAD_DIR)/run.log | head -3
	@grep -q "the VCD holds no signal" $(IDLE_BAD_DIR)/run.log
	@echo "check-idle-power-bad: PASS, the empty VCD failed"
