# Physical flow

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   := $(PROJECT_ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
FLOW_CORES   ?= 8
# The top places and builds its tree at 4 threads, the thread count that its
# recorded placements used, and routes at 8 like the partition.
FLOW_CORES_lnk_top ?= 4
FLOW_ROUTE_CORES   ?= 8

# The platform assigns DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_DIR=$(FLOW_DIR) PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(or $(FLOW_CORES_$(1)),$(FLOW_CORES)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' PORT_VIEWS=$(PORT_VIEWS)
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(2))
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: synth-lnk_port floorplan-lnk_port place-lnk_port cts-lnk_port route-lnk_port final-lnk_port
.PHONY: views-lnk_port placed-views-lnk_port clean-lnk_port
.PHONY: synth-lnk_top floorplan-lnk_top place-lnk_top cts-lnk_top route-lnk_top final-lnk_top clean-lnk_top
.PHONY: test-flow check-floorplan power-sources-lnk_top

# Synthesis, cell count and scan swap
# ORFS reads the partition's Liberty views only from its corner lists, so no
# stage of the top depends on them by date. Views newer than the top's
# synthesis send the top back to its start instead, because its clock tree is
# balanced against the views' clock latency.
synth-lnk_port synth-lnk_top: synth-%:
	if [ $* = lnk_top ] && [ $(views_stamp) -nt $(call results,lnk_top)/1_synth.odb ] && [ -e $(call results,lnk_top)/1_synth.odb ]; then \
	  echo "== partition views newer than the top's synthesis, so the top starts again"; \
	  rm -rf $(FLOW_BUILD)/lnk_top/results $(FLOW_BUILD)/lnk_top/logs $(FLOW_BUILD)/lnk_top/objects $(FLOW_BUILD)/lnk_top/reports; \
	fi
	$(call orfs,$*) synth
	if [ ! $(call results,$*)/1_synth.scan -nt $(call results,$*)/1_synth.odb ]; then \
	  $(call orfs_run,$*,cell_count.tcl) && \
	  $(call orfs_run,$*,scan_swap.tcl) && \
	  touch $(call results,$*)/1_synth.scan; \
	fi

# The top reads the partition's abstract from its first step on, from the
# routed partition unless PORT_VIEWS_FROM names the placed one
PORT_VIEWS_FROM ?= views-lnk_port
PORT_VIEWS = $(call results,lnk_port)$(if $(filter placed-%,$(PORT_VIEWS_FROM)),/placed)
synth-lnk_top: $(PORT_VIEWS_FROM) port-routing-lef

# The partition abstract without its M6 obstruction, for the top's router
.PHONY: port-routing-lef
port-routing-lef: $(PORT_VIEWS_FROM)
	if [ ! $(FLOW_BUILD)/lnk_top/lnk_port_routing.lef -nt $(PORT_VIEWS)/lnk_port.lef ]; then \
	  $(PYTHON) $(FLOW_DIR)/scripts/top_port_lef.py $(PORT_VIEWS)/lnk_port.lef $(FLOW_BUILD)/lnk_top/lnk_port_routing.lef; \
	fi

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

# Clock trees with the SRAM taps, and timing repair against them
cts-lnk_port cts-lnk_top: cts-%: place-%
	$(call orfs,$*) cts

# Restart a clock-tree stage from its saved tree (4_0_cts_tree.odb), when only
# what follows the tree changed (cts_post_repair.tcl and what it sources)
.PHONY: cts-resume-lnk_port cts-resume-lnk_top
cts-resume-lnk_port cts-resume-lnk_top: cts-resume-%:
	$(call orfs_run,$*,cts_resume.tcl)
	$(call orfs,$*) cts

# Global and detailed routing
route-lnk_port route-lnk_top: route-%: cts-%
	$(call orfs,$*) NUM_CORES=$(FLOW_ROUTE_CORES) route

# Fill, final report and GDS. Once the level's ECOs stand on its routed
# database they write its final report and GDS themselves, so ORFS's finish
# is left out then: its merged GDS depends on the phony check-klayout and was
# written again by every make, so that the partition's GDS was no longer the
# one its own sign-off run had judged (runs/clean-2.rst).
final-lnk_port final-lnk_top: final-%: route-%
	if [ $(call eco_stamp,$*) -nt $(call results,$*)/5_route.odb ]; then \
	  echo "== $* has its ECOs on the routed database, which wrote its final report and GDS"; \
	else \
	  $(call orfs,$*) NUM_CORES=$(FLOW_ROUTE_CORES) finish; \
	fi

# Threshold, clock and hold ECOs on the routed partition, each followed by
# the final report, then the GDS again. Each step writes 6_1_fill.odb over
# its input, so a copy of each step's database (6_eco_STEP.odb) lets a chain
# that was stopped restart after the last step that finished. The stamp
# keeps a later make from repeating the chain on the same routing.
eco_stamp = $(call results,$(1))/6_eco.stamp
port_eco_steps := eco_vt eco_clock eco_hold
.PHONY: eco-lnk_port
eco-lnk_port: final-lnk_port
	@set -e; results=$(call results,lnk_port); \
	if [ $(call eco_stamp,lnk_port) -nt $$results/5_route.odb ]; then exit 0; fi; \
	if [ ! $$results/6_eco_start.odb -nt $$results/5_route.odb ]; then \
	  cp $$results/6_1_fill.odb $$results/6_eco_start.odb; \
	  cp $$results/6_1_fill.sdc $$results/6_eco_start.sdc; \
	fi; \
	last=start; \
	for step in $(port_eco_steps); do \
	  if [ $$results/6_eco_$$step.odb -nt $$results/6_eco_$$last.odb ]; then last=$$step; else break; fi; \
	done; \
	cp $$results/6_eco_$$last.odb $$results/6_1_fill.odb; \
	cp $$results/6_eco_$$last.sdc $$results/6_1_fill.sdc; \
	if [ $$last != start ]; then \
	  echo "== ECO chain restarts after $$last"; \
	  $(call orfs,lnk_port) do-6_report; \
	fi; \
	pending=$$([ $$last = start ] && echo 1 || echo 0); \
	for step in $(port_eco_steps); do \
	  if [ $$pending = 0 ]; then \
	    if [ $$step = $$last ]; then pending=1; fi; \
	    continue; \
	  fi; \
	  echo "== ECO step $$step"; \
	  $(call orfs_run,lnk_port,$$step.tcl); \
	  $(call orfs,lnk_port) do-6_report; \
	  cp $$results/6_1_fill.odb $$results/6_eco_$$step.odb; \
	  cp $$results/6_1_fill.sdc $$results/6_eco_$$step.sdc; \
	done; \
	$(call orfs,lnk_port) do-gds; \
	touch $(call eco_stamp,lnk_port)

# Hold ECO on the routed top, then its final report and GDS again
.PHONY: eco-lnk_top
eco-lnk_top: final-lnk_top
	if [ ! $(call eco_stamp,lnk_top) -nt $(call results,lnk_top)/5_route.odb ]; then \
	  $(call orfs_run,lnk_top,eco_hold.tcl) NUM_CORES=$(FLOW_ROUTE_CORES) && \
	  $(call orfs,lnk_top) do-6_report do-gds && \
	  touch $(call eco_stamp,lnk_top); \
	fi

# A second routed pass on the top. The first pass times its new cells on
# estimated wires until they are routed, so on top-route-4 it left 13 setup
# endpoints (-15.4 ps at SS) and 4 hold endpoints (-26.2 ps at FF) on the
# routed parasitics. This pass repairs slew, setup and hold again on the
# routed wires, without the gate balance and strap trim of the first, sizes
# the SRAM clock taps on the routed wires, and gives any register clock pin
# over the slew limit a buffer of its own.
eco2_stamp = $(call results,$(1))/6_eco2.stamp
.PHONY: eco2-lnk_top
eco2-lnk_top: eco-lnk_top
	if [ ! $(call eco2_stamp,lnk_top) -nt $(call eco_stamp,lnk_top) ]; then \
	  $(call orfs_run,lnk_top,eco_hold.tcl) NUM_CORES=$(FLOW_ROUTE_CORES) RUN_LOG_NAME_STEM=eco_hold_2 \
	    ECO_GATE_BALANCE=0 ECO_STRAP_TRIM=0 ECO_CLOCK_SINK_SLEW=1 ECO_SRAM_TAP_SIZE=1 && \
	  $(call orfs,lnk_top) do-6_report do-gds && \
	  touch $(call eco2_stamp,lnk_top); \
	fi

# A threshold swap on the second pass's routed database: the cells named in
# ECO_VT_SWAP (flow/lnk_top/config.mk) take another flavour of the same
# footprint, so no cell moves and no wire changes; the final report and the
# GDS are written again (flow/scripts/eco_vt_swap.tcl).
eco3_stamp = $(call results,$(1))/6_eco3.stamp
.PHONY: eco3-lnk_top
eco3-lnk_top: eco2-lnk_top
	if [ ! $(call eco3_stamp,lnk_top) -nt $(call eco2_stamp,lnk_top) ]; then \
	  $(call orfs,lnk_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=eco_vt_swap \
	    ECO_VT_SOURCE_DIR=$(call results,lnk_top) && \
	  $(call orfs,lnk_top) do-6_report do-gds && \
	  touch $(call eco3_stamp,lnk_top); \
	fi

# Partition abstract and timing views from the routed database, one corner a
# session. The top's synthesis depends on the views by date, so the stamp
# keeps a later make from writing them again over the same database.
views_stamp = $(call results,lnk_port)/views.stamp
views-lnk_port: eco-lnk_port
	if [ ! $(views_stamp) -nt $(call results,lnk_port)/6_final.odb ]; then \
	  $(call orfs_run,lnk_port,port_views.tcl) VIEW_STAGE=6_final CORNERS=slow RUN_LOG_NAME_STEM=port_views_slow && \
	  $(call orfs_run,lnk_port,port_views.tcl) VIEW_STAGE=6_final CORNERS=typical RUN_LOG_NAME_STEM=port_views_typical && \
	  $(call orfs_run,lnk_port,port_views.tcl) VIEW_STAGE=6_final CORNERS=fast RUN_LOG_NAME_STEM=port_views_fast && \
	  touch $(views_stamp); \
	fi

# Views from the placed partition, so that the top can be placed early
placed-views-lnk_port: place-lnk_port
	mkdir -p $(call results,lnk_port)/placed
	$(call orfs_run,lnk_port,port_views.tcl) VIEW_STAGE=3_place VIEW_DIR=$(call results,lnk_port)/placed CORNERS=slow RUN_LOG_NAME_STEM=port_views_slow
	$(call orfs_run,lnk_port,port_views.tcl) VIEW_STAGE=3_place VIEW_DIR=$(call results,lnk_port)/placed CORNERS=fast RUN_LOG_NAME_STEM=port_views_fast

# Bump feed points for the top's drop analysis, from its power grid
power-sources-lnk_top: floorplan-lnk_top
	SOURCES_DB=$(call results,lnk_top)/2_floorplan.odb SOURCES_FILE=$(PROJECT_ROOT)/signoff/lnk_top.power.toml \
	  openroad -no_init -exit $(FLOW_DIR)/scripts/bump_sources.tcl

clean-lnk_port clean-lnk_top: clean-%:
	rm -rf $(FLOW_BUILD)/$*

# CI: the partition through placement, with every check, then the floorplan
# check on what it placed
test-flow: place-lnk_port

check-floorplan:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py lnk_port
