# Hand-off set for chip integration

# The set carries release 3.0. Earlier releases build their sets from their
# own commits.
HANDOFF_RELEASE ?= 3.0

# Top level of the set
# The column derivative lays out the same module as the 1.6:1 top, so its
# files and folders take the level's name and the netlists keep the module's.
HANDOFF_TOP ?= nile_idm
HANDOFF_DESIGN = $(call flow_design,$(HANDOFF_TOP))

HANDOFF_CLOCK ?= clk_smp=$(SMP_PERIOD_NS)
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_LEVELS := nile_chan $(HANDOFF_TOP)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_VIEW_CORNERS := SS TT FF
HANDOFF_VIEW_MODES ?= func shift
HANDOFF_RUN_nile_chan ?= build/signoff/nile_chan
HANDOFF_RUN_nile_idm ?= build/signoff/nile_idm
HANDOFF_RUN_nile_idm_column ?= $(COLUMN_SIGNOFF)
HANDOFF_FINAL_nile_chan ?= $(CHAN_FINAL)
HANDOFF_FINAL_nile_idm ?= $(TOP_FINAL)
HANDOFF_FINAL_nile_idm_column ?= $(COLUMN_FINAL)
HANDOFF_RESULTS_nile_idm ?= $(TOP_PNR)
HANDOFF_RESULTS_nile_idm_column ?= $(COLUMN_PNR)
HANDOFF_TOP_RESULTS ?= $(HANDOFF_RESULTS_$(HANDOFF_TOP))
# The top's final layout is the timing ECO's, which make signoff always runs.
# The first release 2.1 build wrote its views from the fill stage before it.
HANDOFF_TOP_STAGE ?= 13_eco
HANDOFF_CHECKS ?= build/checks
HANDOFF_MACROS_nile_chan := $(CHAN_MACROS)
HANDOFF_MACROS_nile_idm := $(TOP_MACROS)
HANDOFF_MACROS_nile_idm_column := $(TOP_MACROS)
HANDOFF_PYTHON ?= python3
HANDOFF_TIMEOUT ?= timeout 1800

# Timers of the constraints
# The constraints are written and read back in OpenSTA, the sign-off timer.
# The layout tool's own timer took another reference register for the port
# budgets, and on the same SDC and SPEF gave the partition's worst setup
# 0.66 ps away from sign-off's.
HANDOFF_WRITER ?= $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_READER ?= $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Timing libraries
# The kit's sequential libraries are read from copies in which the clock
# gates pass the clock with the test enable held.
# $(1) group, $(2) flavor, $(3) corner
handoff_kit_library = $(firstword $(sort $(wildcard $(FLOW_KIT)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*)))
# $(1) corner
handoff_seq_libraries = $(foreach flavor,RVT LVT SLVT,$(call handoff_kit_library,SEQ,$(flavor),$(1)))
# $(1) level, $(2) corner
handoff_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach flavor,RVT LVT SLVT,$(call handoff_kit_library,$(group),$(flavor),$(2)))) \
  $(addprefix $(HANDOFF_WORK)/liberty/,$(notdir $(call handoff_seq_libraries,$(2)))) \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(FLOW_KIT)/lib/NLDM/$(macro).lib) \
  $(if $(filter $(HANDOFF_TOP),$(1)),$(CHAN_VIEWS)/nile_chan_$(call handoff_lower,$(2)).lib)

# Files of the set, as NAME=SOURCE
# The rule report is the one that the own checks wrote on these layouts.
HANDOFF_RULE_FILES := flow/common/rules.tcl flow/4_rules.tcl flow/nile_chan/settings.tcl flow/nile_idm/settings.tcl \
  $(filter-out flow/nile_idm/settings.tcl,flow/$(HANDOFF_TOP)/settings.tcl) $(sort $(wildcard scripts/rule_*.py))

# Name the top's timing view of a mode and corner
# The functional views keep the names of release 1.0.
# $(1) mode, $(2) corner in lower case
handoff_view_name = $(HANDOFF_TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib

# Pass the module that a level lays out where it differs from the level
# $(1) level, $(2) variable
handoff_design_env = $(if $(filter-out $(1),$(call flow_design,$(1))),$(2)=$(call flow_design,$(1)) )

# $(1) level
define handoff_level_files
$(1)/$(1).v=$(HANDOFF_RUN_$(1))/layout/final.v \
$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(1)/$(1)_$(call handoff_lower,$(corner)).spef=$(HANDOFF_RUN_$(1))/parasitics/$(corner).spef) \
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(call handoff_lower,$(HANDOFF_CORNERS)),\
  $(1)/$(1).$(mode).$(corner).sdc=$(HANDOFF_WORK)/sdc/$(1).$(mode).$(corner).sdc))
endef

HANDOFF_FILES := nile_chan/nile_chan.gds=$(CHAN_FINAL)/nile_chan.gds \
  nile_chan/nile_chan.lef=$(CHAN_VIEWS)/nile_chan.lef \
  $(foreach corner,$(call handoff_lower,$(HANDOFF_VIEW_CORNERS)),nile_chan/nile_chan_$(corner).lib=$(CHAN_VIEWS)/nile_chan_$(corner).lib) \
  $(call handoff_level_files,nile_chan) \
  $(HANDOFF_TOP)/$(HANDOFF_TOP).gds=$(HANDOFF_FINAL_$(HANDOFF_TOP))/$(HANDOFF_TOP).gds \
  $(HANDOFF_TOP)/$(HANDOFF_TOP).lef=$(HANDOFF_WORK)/abstract/$(HANDOFF_TOP).lef \
  $(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(call handoff_lower,$(HANDOFF_VIEW_CORNERS)),\
    $(HANDOFF_TOP)/$(call handoff_view_name,$(mode),$(corner))=$(HANDOFF_WORK)/views/$(mode)/$(HANDOFF_TOP)_$(corner).lib)) \
  $(call handoff_level_files,$(HANDOFF_TOP)) \
  $(foreach file,$(HANDOFF_RULE_FILES),rules/$(file)=$(file)) \
  rules/rules_report.rst=$(HANDOFF_CHECKS)/rules/report.rst

.PHONY: handoff-column handoff-set handoff-liberty handoff-sdc handoff-abstract handoff-views handoff-collect handoff-check handoff-arcs handoff-arcs-bad

# Build the set once the layouts stand
handoff:
	@$(MAKE) --no-print-directory handoff-set

# Build the column derivative's set in folders of its own
# Its level folder holds nile_idm_column files, the partition's are the same
# as in the 1.6:1 top's set.
HANDOFF_COLUMN_VARS = HANDOFF_TOP=nile_idm_column HANDOFF=build/handoff_column HANDOFF_WORK=build/handoff_column_work \
  HANDOFF_CHECKS=$(COLUMN_CHECKS_DIR)

handoff-column:
	@$(MAKE) --no-print-directory $(HANDOFF_COLUMN_VARS) handoff-set

# List every file of the set with its run and commit
# Each step waits for the one before, so that one session at a time holds
# the threads.
handoff-set: handoff-arcs
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(HANDOFF_RUN_$(level))) \
	  $(addprefix --file ,$(HANDOFF_FILES)) --written sdc_comparison.rst=scripts/handoff_compare.py \
	  --written liberty_comparison.rst=scripts/handoff_arcs.py \
	  --maker $(HANDOFF_WORK)/sdc=scripts/handoff_sdc.tcl --maker $(HANDOFF_WORK)/abstract=flow/views.tcl --maker $(HANDOFF_WORK)/views=scripts/handoff_views.tcl \
	  --maker $(HANDOFF_CHECKS)/rules=scripts/rules_report.py --release $(HANDOFF_RELEASE) --clock $(HANDOFF_CLOCK) \
	  --out $(HANDOFF)/manifest.tsv
	@echo "handoff: set in $(HANDOFF)"

# Copy the kit's sequential libraries with the clock gate arcs released
handoff-liberty:
	@$(STAMP) $(HANDOFF_WORK)/liberty/liberty.stamp \
	  --in scripts/handoff_liberty.py $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_seq_libraries,$(corner))) -- \
	  $(HANDOFF_PYTHON) scripts/handoff_liberty.py --out $(HANDOFF_WORK)/liberty \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_seq_libraries,$(corner)))

# Write the constraints of each level, mode and corner, from the final layout
# and the sign-off run's parasitics, with the reference pins as numbers
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_session
echo "handoff: constraints of $(1), $(2), $(3)"; \
$(STAMP) $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).stamp \
  --in scripts/handoff_sdc.tcl scripts/handoff_figures.tcl constraints/$(1).$(2).sdc constraints/$(call flow_design,$(1)).sdc /opt/signoff/sdc.tcl \
    $(call handoff_liberty,$(1),$(3)) $(FLOW_KIT_LEF) $(FLOW_MACRO_LEF_$(1)) $(HANDOFF_FINAL_$(1))/$(1).def \
    $(HANDOFF_RUN_$(1))/parasitics/$(3).spef \
  --out $(HANDOFF_WORK)/sdc/$(1).$(2).$(call handoff_lower,$(3)).sdc -- \
  bash -c 'env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_THREADS=$(HANDOFF_THREADS) \
    HANDOFF_SOURCE_SDC=constraints/$(1).$(2).sdc HANDOFF_SPEF=$(HANDOFF_RUN_$(1))/parasitics/$(3).spef \
    HANDOFF_LIBERTY="$(strip $(call handoff_liberty,$(1),$(3)))" HANDOFF_LEF="$(FLOW_KIT_LEF) $(FLOW_MACRO_LEF_$(1))" \
    HANDOFF_DEF=$(HANDOFF_FINAL_$(1))/$(1).def HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(1).$(2).$(call handoff_lower,$(3)).sdc \
    HANDOFF_FIGURES=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).tsv HANDOFF_PORTS=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).ports.tsv \
    $(HANDOFF_WRITER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).log; exit 1; }; \
    grep "^handoff" $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).log';
endef

handoff-sdc: handoff-liberty
	@mkdir -p $(HANDOFF_WORK)/sdc; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc_session,$(level),$(mode),$(corner)))))

# Write the top's abstract from its final database
# The session also writes a timing view from the partitions' own views,
# which the set leaves out. The derivative's mode constraints are the 1.6:1
# top's, so both read the top's views constraints.
handoff_top_settings = $(sort flow/$(HANDOFF_DESIGN)/settings.tcl flow/$(HANDOFF_TOP)/settings.tcl)

define handoff_abstract_session
echo "handoff: abstract of $(HANDOFF_TOP)"; \
mkdir -p $(HANDOFF_WORK)/abstract; \
start=$$(date +%s); \
$(STAMP) $(HANDOFF_WORK)/abstract/$(HANDOFF_TOP).stamp \
  --in $(HANDOFF_TOP_RESULTS)/$(HANDOFF_TOP_STAGE).odb flow/views.tcl constraints/$(HANDOFF_DESIGN).views.sdc constraints/$(HANDOFF_DESIGN).sdc \
    /opt/signoff/sdc.tcl $(FLOW_COMMON) $(handoff_top_settings) $(CHAN_VIEWS)/nile_chan.lef $(CHAN_VIEWS)/nile_chan_ss.lib \
    $(HANDOFF_RUN_$(HANDOFF_TOP))/parasitics/SS.spef \
  --out $(HANDOFF_WORK)/abstract/$(HANDOFF_TOP).lef -- \
  env FLOW_LEVEL=$(HANDOFF_TOP) FLOW_RESULTS=$(HANDOFF_TOP_RESULTS) FLOW_THREADS=$(HANDOFF_THREADS) \
    FLOW_SDC=constraints/$(HANDOFF_DESIGN).views.sdc FLOW_VIEWS=$(HANDOFF_WORK)/abstract FLOW_VIEWS_STAGE=$(HANDOFF_TOP_STAGE) \
    FLOW_CORNERS=SS FLOW_VIEWS_LEF=SS FLOW_BLOCK_VIEWS="$(FLOW_BLOCK_VIEWS_$(HANDOFF_TOP))" \
    FLOW_VIEWS_SPEF=$(HANDOFF_RUN_$(HANDOFF_TOP))/parasitics/SS.spef \
    $(HANDOFF_TIMEOUT) $(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/abstract/views_ss.log flow/views.tcl > /dev/null \
  || { failed=1; tail -5 $(HANDOFF_WORK)/abstract/views_ss.log; }; \
echo "handoff: abstract of $(HANDOFF_TOP), $$(( $$(date +%s) - start )) s";
endef

# Write a timing view of the top for each mode and corner
# Each view is written in a session of its own from the flat layout: the
# top's final netlist with each partition's linked in, sign-off's parasitics
# of the corner for the top and for each partition copy, and constraints
# without driving cells. Paths through a partition are then timed on its
# own cells and wires, where a lookup in the partition's view left min
# clock-to-output arcs up to 4.9 ps and hold arcs up to 3.7 ps optimistic.
# The model writer leaves the on-chip variation derates out of the
# clock-to-output arcs alone, so these are scaled by the constraints'
# derates once the view is written.
handoff_view_sdc = constraints/$(HANDOFF_DESIGN).views$(if $(filter func,$(1)),,.$(1)).sdc
HANDOFF_VIEW_NETLISTS = $(HANDOFF_RUN_nile_chan)/layout/final.v $(HANDOFF_RUN_$(HANDOFF_TOP))/layout/final.v

# $(1) mode, $(2) corner
define handoff_view_session
echo "handoff: views of $(HANDOFF_TOP), $(1), $(2)"; \
mkdir -p $(HANDOFF_WORK)/views/$(1); \
start=$$(date +%s); \
$(STAMP) $(HANDOFF_WORK)/views/$(1)/$(HANDOFF_TOP)_$(call handoff_lower,$(2)).stamp \
  --in scripts/handoff_views.tcl $(call handoff_view_sdc,$(1)) constraints/$(HANDOFF_DESIGN).sdc /opt/signoff/sdc.tcl \
    $(FLOW_COMMON) $(handoff_top_settings) $(HANDOFF_VIEW_NETLISTS) \
    $(HANDOFF_RUN_$(HANDOFF_TOP))/parasitics/$(2).spef $(HANDOFF_RUN_nile_chan)/parasitics/$(2).spef scripts/handoff_derate.py \
  --out $(HANDOFF_WORK)/views/$(1)/$(HANDOFF_TOP)_$(call handoff_lower,$(2)).lib -- \
  bash -c 'env $(call handoff_design_env,$(HANDOFF_TOP),FLOW_DESIGN)FLOW_LEVEL=$(HANDOFF_TOP) FLOW_RESULTS=$(HANDOFF_WORK)/views/$(1) FLOW_THREADS=$(HANDOFF_THREADS) \
    FLOW_SDC=$(call handoff_view_sdc,$(1)) FLOW_VIEWS=$(HANDOFF_WORK)/views/$(1) FLOW_CORNERS=$(2) \
    HANDOFF_MACROS="$(HANDOFF_MACROS_nile_chan)" HANDOFF_NETLISTS="$(HANDOFF_VIEW_NETLISTS)" \
    HANDOFF_SPEF=$(HANDOFF_RUN_$(HANDOFF_TOP))/parasitics/$(2).spef HANDOFF_BLOCK_SPEF=$(HANDOFF_RUN_nile_chan)/parasitics/$(2).spef \
    HANDOFF_INSTANCES="$(HANDOFF_PARTITIONS)" \
    $(HANDOFF_TIMEOUT) $(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/views/$(1)/views_$(call handoff_lower,$(2)).log \
    scripts/handoff_views.tcl > /dev/null \
    && $(HANDOFF_PYTHON) scripts/handoff_derate.py --sdc constraints/$(HANDOFF_DESIGN).sdc \
      $(HANDOFF_WORK)/views/$(1)/$(HANDOFF_TOP)_$(call handoff_lower,$(2)).lib' \
  || { failed=1; tail -5 $(HANDOFF_WORK)/views/$(1)/views_$(call handoff_lower,$(2)).log; }; \
echo "handoff: views of $(HANDOFF_TOP), $(1), $(2), $$(( $$(date +%s) - start )) s";
endef

# Write the top's abstract alone, for the pin check
handoff-abstract:
	@failed=0; \
	$(handoff_abstract_session) \
	[ $$failed -eq 0 ] && test -f $(HANDOFF_WORK)/abstract/$(HANDOFF_TOP).lef

handoff-views: handoff-sdc
	@mkdir -p $(HANDOFF_WORK)/views; failed=0; \
	$(handoff_abstract_session) \
	$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(call handoff_view_session,$(mode),$(corner)))) \
	[ $$failed -eq 0 ] || { echo "handoff: FAIL, view logs in $(HANDOFF_WORK)/views and $(HANDOFF_WORK)/abstract"; exit 1; }; \
	test -f $(HANDOFF_WORK)/abstract/$(HANDOFF_TOP).lef

# Copy the set afresh
handoff-collect: handoff-views
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	  mkdir -p $(HANDOFF)/$$(dirname $${pair%%=*}); cp $${pair#*=} $(HANDOFF)/$${pair%%=*}; \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files copied"

# Read each hand-off SDC back in a fresh session with the hand-off netlist and
# SPEF, then compare the figures with the sign-off run's
# $(1) level, $(2) mode, $(3) corner
define handoff_check_session
echo "handoff: reading $(1).$(2).$(call handoff_lower,$(3)).sdc"; \
env HANDOFF_LEVEL=$(1) $(call handoff_design_env,$(1),HANDOFF_DESIGN)HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$(2).$(call handoff_lower,$(3)).sdc \
  HANDOFF_LIBERTY="$(strip $(subst $(CHAN_VIEWS)/,$(HANDOFF)/nile_chan/,$(call handoff_liberty,$(1),$(3))))" \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(call handoff_lower,$(3)).spef \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/check/$(1).$(2).$(3).tsv HANDOFF_PORTS=$(HANDOFF_WORK)/check/$(1).$(2).$(3).ports.tsv \
  $(HANDOFF_READER) scripts/handoff_check.tcl > $(HANDOFF_WORK)/check/$(1).$(2).$(3).log 2>&1 \
  || { failed=1; grep "FAIL" $(HANDOFF_WORK)/check/$(1).$(2).$(3).log || tail -5 $(HANDOFF_WORK)/check/$(1).$(2).$(3).log; };
endef

handoff-check: handoff-collect
	@rm -rf $(HANDOFF_WORK)/check; mkdir -p $(HANDOFF_WORK)/check; failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_check_session,$(level),$(mode),$(corner))))) \
	$(HANDOFF_PYTHON) scripts/handoff_compare.py --written $(HANDOFF_WORK)/sdc --read $(HANDOFF_WORK)/check \
	  $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(HANDOFF_RUN_$(level))) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --out $(HANDOFF)/sdc_comparison.rst || failed=1; \
	[ $$failed -eq 0 ] || { echo "handoff: FAIL, logs in $(HANDOFF_WORK)/check"; exit 1; }

# Compare the top's timing views with the flat layout
# The flat top is timed in OpenSTA, the sign-off timer, and not in the tool
# that wrote the views, so that an error of the model writer shows. Each
# session holds the top's final netlist and parasitics and every partition
# copy's, and reads the mode's own constraints. Data arcs and clock path
# arcs (clock tree path and minimum period) are held to the same limit.
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_PARTITIONS ?= $(CHECK_PARTITIONS)
HANDOFF_ARC_LIMIT ?= 5
HANDOFF_FLAT ?= $(HANDOFF_READER)

# $(1) mode, $(2) corner
define handoff_flat_session
echo "handoff: flat timing of $(HANDOFF_TOP), $(1), $(2)"; \
start=$$(date +%s); \
$(STAMP) $(HANDOFF_WORK)/arcs/$(1)_$(2).stamp \
  --in scripts/handoff_flat.tcl $(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).$(1).sdc $(HANDOFF_CONSTRAINTS)/$(HANDOFF_DESIGN).sdc /opt/signoff/sdc.tcl \
    $(call handoff_liberty,nile_chan,$(2)) $(HANDOFF_RUN_nile_chan)/layout/final.v $(HANDOFF_RUN_$(HANDOFF_TOP))/layout/final.v \
    $(HANDOFF_RUN_$(HANDOFF_TOP))/parasitics/$(2).spef $(HANDOFF_RUN_nile_chan)/parasitics/$(2).spef \
  --out $(HANDOFF_WORK)/arcs/$(1)_$(2).tsv -- \
  bash -c 'env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_LIBERTY="$(strip $(call handoff_liberty,nile_chan,$(2)))" \
    HANDOFF_NETLISTS="$(HANDOFF_RUN_nile_chan)/layout/final.v $(HANDOFF_RUN_$(HANDOFF_TOP))/layout/final.v" \
    HANDOFF_SPEF=$(HANDOFF_RUN_$(HANDOFF_TOP))/parasitics/$(2).spef HANDOFF_BLOCK_SPEF=$(HANDOFF_RUN_nile_chan)/parasitics/$(2).spef \
    HANDOFF_INSTANCES="$(HANDOFF_PARTITIONS)" HANDOFF_DERATED_CELLS="$(HANDOFF_MACROS_$(HANDOFF_TOP))" HANDOFF_SOURCE_SDC=$(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).$(1).sdc \
    HANDOFF_ARCS=$(HANDOFF_WORK)/arcs/$(1)_$(2).tsv \
    $(HANDOFF_FLAT) scripts/handoff_flat.tcl > $(HANDOFF_WORK)/arcs/$(1)_$(2).log 2>&1 \
    || { tail -5 $(HANDOFF_WORK)/arcs/$(1)_$(2).log; exit 1; }; \
    grep "^handoff_flat: \(PASS\|FAIL\)" $(HANDOFF_WORK)/arcs/$(1)_$(2).log' || failed=1; \
echo "handoff: flat timing of $(HANDOFF_TOP), $(1), $(2), $$(( $$(date +%s) - start )) s";
endef

handoff_arc_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  --view $(mode):$(corner)=$(HANDOFF)/$(HANDOFF_TOP)/$(call handoff_view_name,$(mode),$(call handoff_lower,$(corner)))))

handoff-arcs: handoff-check
	@mkdir -p $(HANDOFF_WORK)/arcs; failed=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_flat_session,$(mode),$(corner)))) \
	[ $$failed -eq 0 ] || { echo "handoff: FAIL, flat timing logs in $(HANDOFF_WORK)/arcs"; exit 1; }; \
	$(HANDOFF_PYTHON) scripts/handoff_arcs.py $(handoff_arc_views) --flat $(HANDOFF_WORK)/arcs \
	  --limit $(HANDOFF_ARC_LIMIT) --run "$(HANDOFF_RUN_$(HANDOFF_TOP)) with $(HANDOFF_RUN_nile_chan)" \
	  --out $(HANDOFF)/liberty_comparison.rst

# Show the comparison failing on edited views and on a cut one
# The trigger's setup arcs and the sample clock's max clock tree path arc are
# each lowered by 20 ps, which must fail, while the same arcs pass in the
# view as written.
HANDOFF_BAD_PORT ?= trig_event
HANDOFF_BAD_CLOCK ?= clk_smp
HANDOFF_BAD_VIEW = $(HANDOFF)/$(HANDOFF_TOP)/$(call handoff_view_name,func,ss)

handoff-arcs-bad:
	@rm -rf $(HANDOFF_WORK)/arcs_bad; mkdir -p $(HANDOFF_WORK)/arcs_bad; \
	test -f $(HANDOFF_WORK)/arcs/func_SS.tsv || { echo "handoff-arcs-bad: FAIL no flat timing, run handoff-arcs first"; exit 1; }; \
	arcs() { $(HANDOFF_PYTHON) scripts/handoff_arcs.py --view func:SS=$$1 --flat $(HANDOFF_WORK)/arcs --limit $(HANDOFF_ARC_LIMIT) \
	  --run "an edited view" --out $(HANDOFF_WORK)/arcs_bad/$$2.rst > $(HANDOFF_WORK)/arcs_bad/$$2.log 2>&1; }; \
	echo "handoff-arcs-bad: view as written"; \
	arcs $(HANDOFF_BAD_VIEW) written || true; \
	optimistic() { awk -v port=$$2 -v arc=$$3 -v delay=$$4 \
	  '$$3 == port && $$4 == arc && $$7 == delay && $$10 > $(HANDOFF_ARC_LIMIT)' $(HANDOFF_WORK)/arcs_bad/$$1.rst; }; \
	compared() { awk -v port=$$2 -v arc=$$3 -v delay=$$4 '$$3 == port && $$4 == arc && $$7 == delay' $(HANDOFF_WORK)/arcs_bad/$$1.rst; }; \
	if [ -n "$$(optimistic written $(HANDOFF_BAD_PORT) setup max)" ]; then \
	  echo "handoff-arcs-bad: FAIL $(HANDOFF_BAD_PORT) fails before the edit"; exit 1; fi; \
	if [ -z "$$(compared written $(HANDOFF_BAD_CLOCK) clock_tree_path max)" ]; then \
	  echo "handoff-arcs-bad: FAIL the clock tree path of $(HANDOFF_BAD_CLOCK) is not compared"; exit 1; fi; \
	if [ -n "$$(optimistic written $(HANDOFF_BAD_CLOCK) clock_tree_path max)" ]; then \
	  echo "handoff-arcs-bad: FAIL the clock tree path of $(HANDOFF_BAD_CLOCK) fails before the edit"; exit 1; fi; \
	echo "handoff-arcs-bad: setup of $(HANDOFF_BAD_PORT) lowered by 20 ps"; \
	$(HANDOFF_PYTHON) scripts/handoff_arcs_edit.py --port $(HANDOFF_BAD_PORT) --timing-type setup_rising --shift -20 \
	  $(HANDOFF_BAD_VIEW) $(HANDOFF_WORK)/arcs_bad/edited.lib; \
	if arcs $(HANDOFF_WORK)/arcs_bad/edited.lib edited; then \
	  echo "handoff-arcs-bad: FAIL the edited view passed"; exit 1; fi; \
	[ -n "$$(optimistic edited $(HANDOFF_BAD_PORT) setup max)" ] || { echo "handoff-arcs-bad: FAIL the edited arc was not flagged"; exit 1; }; \
	optimistic edited $(HANDOFF_BAD_PORT) setup max; \
	echo "handoff-arcs-bad: max clock tree path of $(HANDOFF_BAD_CLOCK) lowered by 20 ps"; \
	$(HANDOFF_PYTHON) scripts/handoff_arcs_edit.py --port $(HANDOFF_BAD_CLOCK) --timing-type max_clock_tree_path --shift -20 \
	  $(HANDOFF_BAD_VIEW) $(HANDOFF_WORK)/arcs_bad/clock.lib; \
	if arcs $(HANDOFF_WORK)/arcs_bad/clock.lib clock; then \
	  echo "handoff-arcs-bad: FAIL the view with the edited clock arc passed"; exit 1; fi; \
	[ -n "$$(optimistic clock $(HANDOFF_BAD_CLOCK) clock_tree_path max)" ] \
	  || { echo "handoff-arcs-bad: FAIL the edited clock arc was not flagged"; exit 1; }; \
	optimistic clock $(HANDOFF_BAD_CLOCK) clock_tree_path max; \
	echo "handoff-arcs-bad: view cut short"; \
	head -c 300000 $(HANDOFF_BAD_VIEW) > $(HANDOFF_WORK)/arcs_bad/cut.lib; \
	if arcs $(HANDOFF_WORK)/arcs_bad/cut.lib cut; then echo "handoff-arcs-bad: FAIL the cut view passed"; exit 1; fi; \
	grep "cannot compare" $(HANDOFF_WORK)/arcs_bad/cut.log \
	  || { echo "handoff-arcs-bad: FAIL the cut view was not reported"; exit 1; }; \
	echo "handoff-arcs-bad: PASS, the three bad views fail"
