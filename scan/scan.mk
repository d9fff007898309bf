# Scan shift and four-state reset simulations

SCAN_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_ROOT  := $(abspath $(SCAN_DIR)/..)
SCAN_BUILD := $(SCAN_ROOT)/build/scan
PYTHON     ?= python3

# Database the netlists come from (3_place before routing, 6_final after)
SCAN_STAGE ?= 3_place

scan_netlist = $(SCAN_BUILD)/$(1)/$(SCAN_STAGE).v
scan_db      = $(SCAN_ROOT)/build/flow/$(1)/results/asap7/$(1)/base/$(SCAN_STAGE).odb

.PHONY: scan-sim-lnk_port scan-sim-lnk_top xprop-lnk_port xprop-lnk_top
.PHONY: scan-checks scan-faults scan-fault-si-reconnect scan-fault-flop-left-out
.PHONY: scan-fault-scan-enable-low scan-fault-clock-inverted xprop-fault-lnk_port
.PHONY: scan-race-delayed scan-race-zero-delay scan-hold-lnk_port scan-hold-lnk_top

# Netlist of a level from its database, renamed into place only when complete
scan_write_netlist = mkdir -p $(dir $@) && \
  SCAN_DB=$< SCAN_NETLIST=$@.$$$$ openroad -no_init -no_splash -threads 1 -exit $(SCAN_DIR)/write_netlist.tcl && \
  mv $@.$$$$ $@

$(call scan_netlist,lnk_port): $(call scan_db,lnk_port) $(SCAN_DIR)/write_netlist.tcl
	$(scan_write_netlist)

$(call scan_netlist,lnk_top): $(call scan_db,lnk_top) $(SCAN_DIR)/write_netlist.tcl
	$(scan_write_netlist)

# Shift through every chain of a level
scan-sim-lnk_port scan-sim-lnk_top: scan-sim-%: $(SCAN_BUILD)/%/$(SCAN_STAGE).v
	$(PYTHON) $(SCAN_DIR)/scan_shift.py --netlist $< --top $* --work $(SCAN_BUILD)/$*/shift

# Hold at FF between the flops where the last shift run of a level slipped,
# with the stage's SPEF where the flow wrote one
scan-hold-lnk_port scan-hold-lnk_top: scan-hold-%:
	SCAN_LEVEL=$* SCAN_CORNER=fast SCAN_DB=$(call scan_db,$*) SCAN_SLIPS=$(SCAN_BUILD)/$*/shift/slips.txt \
	  SCAN_SPEF=$(wildcard $(basename $(call scan_db,$*)).spef) \
	  CHECK_OUT=$(SCAN_BUILD)/$* openroad -no_init -no_splash -threads 1 -exit $(SCAN_DIR)/shift_hold.tcl

# Reset and watch the control outputs
xprop-lnk_port: $(call scan_netlist,lnk_port)
	$(PYTHON) $(SCAN_DIR)/reset_xprop.py --netlist $< --top lnk_port --work $(SCAN_BUILD)/lnk_port/xprop

# Run the top with the partition's netlist in all eight places, once with the
# PHYs quiet and once with ports paired over their PHYs until the links are active
xprop-lnk_top: $(call scan_netlist,lnk_top) $(call scan_netlist,lnk_port)
	$(PYTHON) $(SCAN_DIR)/reset_xprop.py --netlist $< --top lnk_top --work $(SCAN_BUILD)/lnk_top/xprop \
	  --block lnk_port=$(call scan_netlist,lnk_port)
	$(PYTHON) $(SCAN_DIR)/reset_xprop.py --netlist $< --top lnk_top --work $(SCAN_BUILD)/lnk_top/xprop_paired \
	  --block lnk_port=$(call scan_netlist,lnk_port) --pair-links --cycles 1500

scan-checks: scan-sim-lnk_port scan-sim-lnk_top xprop-lnk_port xprop-lnk_top

# Broken inputs that each check must reject, with the message it must give.
# $(1) command, $(2) expected line, $(3) log
define scan_expect_failure
	@echo "Expecting a failure matching: $(2)"
	@if $(1) > $(3) 2>&1; then cat $(3); echo "NOT DETECTED: the check passed a broken input"; exit 1; fi
	@grep -E -q '$(2)' $(3) || { cat $(3); echo "NOT DETECTED: the check failed for another reason"; exit 1; }
	@grep -E '$(2)' $(3) | head -3
	@echo "Detected as expected, log in $(3)"
endef

SCAN_FAULT_BUILD = $(SCAN_BUILD)/faults

scan-fault-si-reconnect scan-fault-flop-left-out scan-fault-scan-enable-low scan-fault-clock-inverted: scan-fault-%: $(call scan_netlist,lnk_port)
	mkdir -p $(SCAN_FAULT_BUILD)/$*
	$(PYTHON) $(SCAN_DIR)/netlist_fault.py --netlist $< --top lnk_port --fault $* --output $(SCAN_FAULT_BUILD)/$*/lnk_port.v
	$(call scan_expect_failure,$(PYTHON) $(SCAN_DIR)/scan_shift.py --netlist $(SCAN_FAULT_BUILD)/$*/lnk_port.v --top lnk_port --work $(SCAN_FAULT_BUILD)/$*,$(SCAN_FAULT_MESSAGE_$*),$(SCAN_FAULT_BUILD)/$*/check.log)

SCAN_FAULT_MESSAGE_si-reconnect      = ^SCAN FAIL chain [0-9]+ cannot be traced past
SCAN_FAULT_MESSAGE_flop-left-out     = ^SCAN FAIL scan flop .* is on no chain
SCAN_FAULT_MESSAGE_scan-enable-low   = ^SCAN FAIL lnk_port: 1 of [0-9]+ chains
SCAN_FAULT_MESSAGE_clock-inverted    = ^  chain [0-9]+ flops: 1 out of step

# Two flops on clock branches of different depth with no cell between them.
# The clock-to-Q delay lets the chain pass. With zero delay the deeper flop
# takes the new value in the same edge, which only the delta-cycle order decides.
SCAN_RACE_NETLIST = $(SCAN_ROOT)/tests/cases/scan/clock_depth_race.v
SCAN_RACE_SHIFT   = $(PYTHON) $(SCAN_DIR)/scan_shift.py --netlist $(SCAN_RACE_NETLIST) --top clock_depth_race

scan-race-delayed:
	mkdir -p $(SCAN_FAULT_BUILD)/race_delayed
	$(SCAN_RACE_SHIFT) --work $(SCAN_FAULT_BUILD)/race_delayed

scan-race-zero-delay:
	mkdir -p $(SCAN_FAULT_BUILD)/race_zero_delay
	$(call scan_expect_failure,$(SCAN_RACE_SHIFT) --work $(SCAN_FAULT_BUILD)/race_zero_delay --clock-to-q 0,^  chain 0 flop 2 capture_reg: delay 1[^0-9],$(SCAN_FAULT_BUILD)/race_zero_delay/check.log)

xprop-fault-lnk_port: $(call scan_netlist,lnk_port)
	mkdir -p $(SCAN_FAULT_BUILD)/xprop
	$(call scan_expect_failure,$(PYTHON) $(SCAN_DIR)/reset_xprop.py --netlist $< --top lnk_port --work $(SCAN_FAULT_BUILD)/xprop --force-x net_tx_ready,^XPROP FAIL lnk_port: [0-9]+ unknown samples,$(SCAN_FAULT_BUILD)/xprop/check.log)

scan-faults: scan-fault-si-reconnect scan-fault-flop-left-out scan-fault-scan-enable-low scan-fault-clock-inverted
scan-faults: scan-race-delayed scan-race-zero-delay xprop-fault-lnk_port
