# Physical checks beside sign-off

CHECKS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT  := $(abspath $(CHECKS_DIR)/../..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases/checks
CHECK_THREADS ?= 2

# Stage of each level's database, 6_final once routed; an earlier stage
# (3_place, 4_cts) serves while the flow is short of routing, with
# CHECK_PARASITICS=placement
CHECK_STAGE      ?= 6_final
PORT_STAGE       ?= $(CHECK_STAGE)
TOP_STAGE        ?= $(CHECK_STAGE)
CHECK_PARASITICS ?= extract

# The timing checks run flat from the top, or on the partition alone with
# TIMING_LEVEL=lnk_port
TIMING_LEVEL ?= lnk_top

port_db := $(CHECKS_ROOT)/build/flow/lnk_port/results/asap7/lnk_port/base/$(PORT_STAGE).odb
top_db  := $(CHECKS_ROOT)/build/flow/lnk_top/results/asap7/lnk_top/base/$(TOP_STAGE).odb
port_views := $(CHECKS_BUILD)/lnk_port/$(PORT_STAGE)
top_views  := $(CHECKS_BUILD)/lnk_top/$(TOP_STAGE)
timing_views := $(port_views).spef $(if $(filter lnk_top,$(TIMING_LEVEL)),$(top_views).spef)

on_db = CHECK_LEVEL=$(1) CHECK_DB=$(2) openroad -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/$(3).tcl
on_views = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) \
  CHECK_PORT_NETLIST=$(port_views).v CHECK_PORT_SPEF=$(port_views).spef \
  CHECK_TOP_NETLIST=$(top_views).v CHECK_TOP_SPEF=$(top_views).spef $(4) \
  sta -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/$(3).tcl

.PHONY: check-physical check-timing check-clock-tree check-hold-cells check-slvt
.PHONY: check-utilization check-channels test-checks

check-physical: check-timing check-clock-tree check-hold-cells check-slvt check-utilization check-channels

# Netlists and parasitics of each level, written beside the checks
$(port_views).spef: $(port_db)
	CHECK_PARASITICS=$(CHECK_PARASITICS) $(call on_db,lnk_port,$<,write_views)

$(top_views).spef: $(top_db)
	CHECK_PARASITICS=$(CHECK_PARASITICS) $(call on_db,lnk_top,$<,write_views)

# Flat timing at slow and fast, and hold at typical
check-timing: $(timing_views)
	$(call on_views,$(TIMING_LEVEL),slow,timing)
	$(call on_views,$(TIMING_LEVEL),fast,timing)
	$(call on_views,$(TIMING_LEVEL),typical,timing)

# Skew, insertion delay and SRAM clock offsets across the hierarchy
check-clock-tree: $(timing_views)
	$(call on_views,$(TIMING_LEVEL),slow,clock_tree)
	$(call on_views,$(TIMING_LEVEL),fast,clock_tree)

# Cell budgets at each level
check-hold-cells:
	$(call on_db,lnk_port,$(port_db),hold_cells)
	$(call on_db,lnk_top,$(top_db),hold_cells)

check-slvt:
	$(call on_db,lnk_port,$(port_db),slvt_share)
	$(call on_db,lnk_top,$(top_db),slvt_share)

# Routed partition and top floorplan
check-utilization:
	$(call on_db,lnk_port,$(port_db),utilization)

check-channels:
	$(call on_db,lnk_top,$(top_db),channels)

# Bad inputs: each check must fail on a limit it cannot meet or on a doctored
# database, and must refuse to run without its parasitics
expect = output=$$($(2) 2>&1); status=$$?; echo "$$output" | tail -4; \
  if [ $$status -ne 0 ] && echo "$$output" | grep -q '$(1)'; then echo "== failed as expected"; \
  else echo "== expected '$(1)', got exit $$status"; exit 1; fi
bad_limits = CHECK_OUT=$(CHECKS_BUILD)/tests CHECK_LIMITS=$(CHECKS_CASES)/$(1).tcl

.PHONY: test-check-timing test-check-clock-tree test-check-cells test-check-floorplan

test-checks: test-check-timing test-check-clock-tree test-check-cells test-check-floorplan

test-check-timing: $(port_views).spef $(top_views).spef
	@echo "== timing without the partition's parasitics"
	@$(call expect,: CANNOT RUN: missing,CHECK_OUT=$(CHECKS_BUILD)/tests \
	  $(call on_views,lnk_top,slow,timing,CHECK_PORT_SPEF=$(CHECKS_BUILD)/tests/none.spef))
	@echo "== timing, setup and hold at slow against an impossible margin"
	@$(call expect,: FAIL,$(call bad_limits,slack_margin) $(call on_views,lnk_top,slow,timing))
	@echo "== timing, hold at typical against an impossible margin"
	@$(call expect,: FAIL,$(call bad_limits,slack_margin) $(call on_views,lnk_top,typical,timing))

test-check-clock-tree: $(port_views).spef $(top_views).spef
	@echo "== clock tree against a 1 ps skew limit"
	@$(call expect,: FAIL,$(call bad_limits,tight_skew) $(call on_views,lnk_top,slow,clock_tree))

test-check-cells:
	@echo "== hold cells against a zero budget"
	@$(call expect,: FAIL,$(call bad_limits,no_hold_cells) $(call on_db,lnk_port,$(port_db),hold_cells))
	@echo "== SLVT share against a 1% limit"
	@$(call expect,: FAIL,$(call bad_limits,no_slvt) $(call on_db,lnk_port,$(port_db),slvt_share))

test-check-floorplan:
	@echo "== utilization against a 10% limit"
	@$(call expect,: FAIL,$(call bad_limits,low_utilization) $(call on_db,lnk_port,$(port_db),utilization))
	@echo "== channels on a top with u_port0 moved 5 um north"
	@CHECK_DB=$(top_db) CHECK_MOVED=$(CHECKS_BUILD)/tests/moved_partition.odb \
	  openroad -no_splash -exit $(CHECKS_CASES)/move_partition.tcl
	@$(call expect,: FAIL,CHECK_OUT=$(CHECKS_BUILD)/tests \
	  $(call on_db,lnk_top,$(CHECKS_BUILD)/tests/moved_partition.odb,channels))

# Hold at SS, TT and FF for each level and flat across the hierarchy, with
# each level's hold cells against the budget. Every report runs, and the
# target fails at the end if any of them failed.
HOLD_BUILD := $(CHECKS_BUILD)/hold
on_hold = CHECK_OUT=$(HOLD_BUILD)/$(1) $(call on_views,$(2),$(3),hold_report,$(4))
hold_corners = for corner in slow typical fast; do $(1) || status=1; done

.PHONY: hold-reports hold-reports-lnk_port hold-reports-lnk_top hold-reports-flat

hold-reports:
	status=0; \
	for scope in lnk_port lnk_top flat; do \
	  $(MAKE) --no-print-directory hold-reports-$$scope || status=1; \
	done; \
	cd $(HOLD_BUILD) && grep -H -e 'failing endpoints' -e 'hold WNS at' -e 'share of standard-cell area' \
	  -e 'CANNOT RUN' */hold_??.txt */hold_cells.txt | tee summary.txt; \
	exit $$status

hold-reports-lnk_port: $(port_views).spef
	rm -rf $(HOLD_BUILD)/lnk_port
	status=0; \
	$(call hold_corners,$(call on_hold,lnk_port,lnk_port,$$corner)); \
	CHECK_OUT=$(HOLD_BUILD)/lnk_port $(call on_db,lnk_port,$(port_db),hold_cells) || status=1; \
	exit $$status

hold-reports-lnk_top: $(top_views).spef
	rm -rf $(HOLD_BUILD)/lnk_top
	status=0; \
	$(call hold_corners,$(call on_hold,lnk_top,lnk_top,$$corner)); \
	CHECK_OUT=$(HOLD_BUILD)/lnk_top $(call on_db,lnk_top,$(top_db),hold_cells) || status=1; \
	exit $$status

hold-reports-flat: $(port_views).spef $(top_views).spef
	rm -rf $(HOLD_BUILD)/flat
	status=0; \
	$(call hold_corners,$(call on_hold,flat,lnk_top,$$corner,CHECK_FLAT=1)); \
	exit $$status

# Bad inputs of the hold reports: parasitics or a timing view missing, and
# an impossible margin
.PHONY: test-check-hold test-check-hold-top
test-checks: test-check-hold test-check-hold-top

test-check-hold: $(port_views).spef
	@echo "== partition hold without its parasitics"
	@$(call expect,: CANNOT RUN: missing,CHECK_OUT=$(CHECKS_BUILD)/tests \
	  $(call on_views,lnk_port,fast,hold_report,CHECK_PORT_SPEF=$(CHECKS_BUILD)/tests/none.spef))
	@echo "== partition hold at typical against an impossible margin"
	@$(call expect,hold_TT: FAIL,$(call bad_limits,slack_margin) $(call on_views,lnk_port,typical,hold_report))

test-check-hold-top: $(port_views).spef $(top_views).spef
	@echo "== top hold without the partition's timing view"
	@$(call expect,: CANNOT RUN: missing,CHECK_OUT=$(CHECKS_BUILD)/tests \
	  $(call on_views,lnk_top,slow,hold_report,CHECK_PORT_LIBERTY=$(CHECKS_BUILD)/tests/none.lib))
	@echo "== flat hold at fast against an impossible margin"
	@$(call expect,hold_FF: FAIL,$(call bad_limits,slack_margin) $(call on_views,lnk_top,fast,hold_report,CHECK_FLAT=1))
