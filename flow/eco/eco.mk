# Release 1.4: metal-only change on the routed release 1.3 top

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR := build/nile_idm_eco/pnr
ECO_FINAL := build/nile_idm_eco/final
ECO_START := $(TOP_PNR)/12_final.odb
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

# A fault of the sign-off configuration adds one patch after the release's own
ECO_EXTRA_PATCH ?=

.PHONY: eco-source synth-eco

# Apply the release 1.4 patches to a copy of the frozen sources
eco-source: $(ECO_SOURCE)/source.stamp

$(ECO_SOURCE)/source.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $(ECO_DIR)/source.hash --in rtl tb model $(ECO_PATCHES) $(ECO_EXTRA_PATCH) --out $@ -- bash -c \
	  'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model $(ECO_SOURCE)/ && \
	   for patch in $(ECO_PATCHES) $(ECO_EXTRA_PATCH); do echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch; done && \
	   touch $@'

# Synthesize the patched top
synth-eco: $(ECO_SYNTH)/nile_idm.v

$(ECO_SYNTH)/nile_idm.v: $(ECO_SOURCE)/source.stamp
	$(call synth_step,nile_idm,$(ECO_SYNTH),nile_idm,$(ECO_RTL),$(TOP_MACROS),none,nile_chan,none)
