# Physical flow through placement

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   := $(PROJECT_ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

# The platform assigns DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_DIR=$(FLOW_DIR) PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(2))
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: synth-lnk_port floorplan-lnk_port place-lnk_port views-lnk_port clean-lnk_port
.PHONY: synth-lnk_top floorplan-lnk_top place-lnk_top clean-lnk_top
.PHONY: test-flow check-floorplan

# Synthesis, cell count and scan swap
synth-lnk_port synth-lnk_top: synth-%:
	$(call orfs,$*) synth
	if [ ! $(call results,$*)/1_synth.scan -nt $(call results,$*)/1_synth.odb ]; then \
	  $(call orfs_run,$*,cell_count.tcl) && \
	  $(call orfs_run,$*,scan_swap.tcl) && \
	  touch $(call results,$*)/1_synth.scan; \
	fi

# The top reads the partition's abstract from its first step on
synth-lnk_top: views-lnk_port

# Floorplan, macros, taps and grid, then the constraint, macro and supply checks
floorplan-lnk_port floorplan-lnk_top: floorplan-%: synth-%
	$(call orfs,$*) floorplan
	$(call orfs_run,$*,flow_checks.tcl) CHECK_DB=2_floorplan.odb CHECK_PLACEMENT=0

# Placement, the checks again with legality, placed timing and the floorplan check
place-lnk_port place-lnk_top: place-%: floorplan-%
	$(call orfs,$*) place
	$(call orfs_run,$*,flow_checks.tcl) CHECK_DB=3_place.odb CHECK_PLACEMENT=1
	$(call orfs_run,$*,placed_timing.tcl)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py $*

# Partition abstract and timing views, one corner a session
views-lnk_port: place-lnk_port
	$(call orfs_run,lnk_port,port_views.tcl) CORNERS=slow RUN_LOG_NAME_STEM=port_views_slow
	$(call orfs_run,lnk_port,port_views.tcl) CORNERS=fast RUN_LOG_NAME_STEM=port_views_fast

clean-lnk_port clean-lnk_top: clean-%:
	rm -rf $(FLOW_BUILD)/$*

# CI: the partition through placement, with every check, then the floorplan
# check on what it placed
test-flow: place-lnk_port

check-floorplan:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py lnk_port
