# Cloverdale-LNK build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS := lnk_port lnk_top

.PHONY: all test test-model test-function test-pair test-pair-faults test-flow test-early check-floorplan model image-lnk_port image-lnk_port-routed image-lnk_top-routed signoff
.PHONY: handoff handoff-check hold-reports unit-area

all: test

-include model/model.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scan/scan.mk
-include scripts/checks/checks.mk
-include scripts/ir.mk
-include formal/formal.mk
-include tb/depth.mk

# reference model
test-model:
	$(PYTHON) -m pytest -q tests

# lock, design, bench, coverage and mutants at both levels
test-function:
	@for level in $(LEVELS); do \
	  echo "== function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/$$level.function || exit 1; \
	done

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Two lnk_top dies joined PHY to PHY. The sign-off bench takes one instance
# of the design, so these runs are built and judged here.
PAIR_BUILD ?= build/pair
PAIR_JOBS ?= 2
PAIR_SOURCES := $(shell $(PYTHON) tb/run_pair.py --sources)
PAIR_BENCH := $(PAIR_BUILD)/obj/bench

$(PAIR_BENCH): $(PAIR_SOURCES) tb/run_pair.py
	@mkdir -p $(PAIR_BUILD)
	@echo "== building the two-die bench"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique -j $(PAIR_JOBS) --Mdir $(PAIR_BUILD)/obj --top-module lnk_pair_tb -o bench \
	  $(PAIR_SOURCES) > $(PAIR_BUILD)/build.log 2>&1 || { tail -20 $(PAIR_BUILD)/build.log; exit 1; }

test-pair: $(PAIR_BENCH)
	$(PYTHON) tb/run_pair.py $(PAIR_BENCH) $(PAIR_BUILD)/logs

# each fault case must fail on its own check
test-pair-faults: $(PAIR_BENCH)
	$(PYTHON) tb/run_pair.py --faults $(PAIR_BENCH) $(PAIR_BUILD)/fault_logs

# constraints and taps before routing: the placed partition, and the top's synthesized netlist, which CI does not place
PORT_RESULTS := build/flow/lnk_port/results/asap7/lnk_port/base
TOP_RESULTS := build/flow/lnk_top/results/asap7/lnk_top/base

test-early: place-lnk_port
	$(MAKE) --no-print-directory synth-lnk_top PORT_VIEWS_FROM=placed-views-lnk_port
	$(SIGNOFF) run signoff/lnk_port.toml -j $(SIGNOFF_JOBS) --early $(PORT_RESULTS)/3_place.odb --out build/signoff/lnk_port.early
	$(SIGNOFF) run signoff/lnk_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/lnk_top.early

test: test-model test-function test-pair test-pair-faults test-depth test-flow test-early check-floorplan test-ir-breakdown

# layout pictures of the partition for the README, placed and routed
image-lnk_port: place-lnk_port
	IMAGE_DB=$(PORT_RESULTS)/3_place.odb IMAGE_FILE=doc/images/lnk_port_placed.png IMAGE_SCRIPTS=flow/scripts \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_image.tcl

image-lnk_port-routed: final-lnk_port
	IMAGE_DB=$(PORT_RESULTS)/6_final.odb IMAGE_FILE=doc/images/lnk_port_routed.png IMAGE_SCRIPTS=flow/scripts \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_image.tcl

# the routed top, band and APB slave coloured, the partitions as blocks
image-lnk_top-routed: final-lnk_top
	IMAGE_DB=$(TOP_RESULTS)/6_final.odb IMAGE_FILE=doc/images/lnk_top_routed.png IMAGE_SCRIPTS=flow/scripts \
	  IMAGE_GROUPS='u_band/* u_apb/*' IMAGE_WIDTH_PX=300 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_image.tcl

# Both levels from the sources to GDS, then the sign-off command at each level
# and the project's own checks. Every step runs, and the target fails at the
# end if any of them failed.
signoff: eco3-lnk_top
	status=0; \
	$(SIGNOFF) run signoff/lnk_port.toml -j $(SIGNOFF_JOBS) --out build/signoff/lnk_port || status=1; \
	$(SIGNOFF) run signoff/lnk_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/lnk_top || status=1; \
	$(MAKE) -k check-physical || status=1; \
	$(MAKE) -k scan-checks SCAN_STAGE=6_final || status=1; \
	exit $$status
