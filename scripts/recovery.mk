# Hold buffer count and idle power of the routed block

.PHONY: check-hold-buffers check-hold-buffers-bad

CHECK_MODELS := $(sort $(wildcard models/*.sv))

# Hold buffers of the top by endpoint kind
# Limits are off unless given, for example HOLD_MAX_TOTAL=1400 HOLD_MAX_BANK=350.
HOLD_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
HOLD_PARTITION_NETLIST ?= $(CHAN_SIGNOFF)/layout/final.v
HOLD_LIBERTY ?= $(CHECK_LIBERTY)
HOLD_MAX_TOTAL ?=
HOLD_MAX_BANK ?=
HOLD_LABEL ?= $(notdir $(TOP_SIGNOFF))
HOLD_COMMAND = python3 scripts/hold_buffers.py --top nile_idm $(addprefix --liberty ,$(HOLD_LIBERTY)) \
  $(addprefix --model ,$(CHECK_MODELS)) --netlist $(HOLD_PARTITION_NETLIST)

check-hold-buffers:
	$(HOLD_COMMAND) --netlist $(HOLD_NETLIST) --label $(HOLD_LABEL) \
	  $(if $(HOLD_MAX_TOTAL),--max-total $(HOLD_MAX_TOTAL)) $(if $(HOLD_MAX_BANK),--max-bank $(HOLD_MAX_BANK)) \
	  --out $(CHECKS_DIR)/hold_buffers

# Bad inputs, each of which must fail: a top with a cell that no Liberty
# holds, and the real top under limits that it exceeds
HOLD_BAD_DIR := $(CHECKS_DIR)/hold_buffers_bad

check-hold-buffers-bad:
	@mkdir -p $(HOLD_BAD_DIR)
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
