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
