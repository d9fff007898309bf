# Testbench at the deepest pending table

# The bench is built from the files of design.json with a copy of the package
# in which only PENDING_DEPTH changes. 24 is the largest accepted depth and not
# a power of two, so the directed run's installs take the shadow copy's
# pointers past their last entry twice.
DEPTH_BUILD ?= build/depth
DEPTH_JOBS ?= 4
DEPTH_VALUE := 24
DEPTH_RUN := +test=directed +seed=11 +period_ns=0.903
DEPTH_PACKAGE := $(DEPTH_BUILD)/lnk_pkg.sv
DEPTH_FILES := $(shell $(PYTHON) -c 'import glob, json; d = json.load(open("design.json")); print(" ".join(f for p in d["files"] + d["bench"]["files"] for f in sorted(glob.glob(p))))')
DEPTH_SOURCES := tb/lnk_pair_cells.sv $(patsubst rtl/common/lnk_pkg.sv,$(DEPTH_PACKAGE),$(DEPTH_FILES))
DEPTH_BENCH := $(DEPTH_BUILD)/obj/bench

.PHONY: test-depth

$(DEPTH_PACKAGE): rtl/common/lnk_pkg.sv tb/depth.mk
	@mkdir -p $(DEPTH_BUILD)
	@test "$$(grep -c '^ *localparam int PENDING_DEPTH = [0-9]* *;' $<)" = 1 || { echo "FAIL: no single PENDING_DEPTH line in $<"; exit 1; }
	sed 's/^\( *localparam int PENDING_DEPTH = \)[0-9]* *;/\1$(DEPTH_VALUE);/' $< > $@.new
	@grep -q '^ *localparam int PENDING_DEPTH = $(DEPTH_VALUE);' $@.new || { echo "FAIL: PENDING_DEPTH was not set to $(DEPTH_VALUE)"; exit 1; }
	@mv $@.new $@

# Build at -O1, as the sign-off bench is built, because the default takes several times as long.
$(DEPTH_BENCH): $(DEPTH_SOURCES)
	@echo "== building the bench at PENDING_DEPTH $(DEPTH_VALUE)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique -j $(DEPTH_JOBS) --output-groups $(DEPTH_JOBS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(DEPTH_BUILD)/obj --top-module lnk_tb -o bench \
	  $(DEPTH_SOURCES) > $(DEPTH_BUILD)/build.log 2>&1 || { tail -20 $(DEPTH_BUILD)/build.log; exit 1; }

test-depth: $(DEPTH_BENCH)
	@echo "== bench run $(DEPTH_RUN) at PENDING_DEPTH $(DEPTH_VALUE)"
	@$(DEPTH_BENCH) $(DEPTH_RUN) > $(DEPTH_BUILD)/run.log 2>&1; \
	  code=$$?; \
	  grep -E '^ERROR|in one session|FIGURE' $(DEPTH_BUILD)/run.log | head -8; \
	  last=$$(grep -v -e '^- ' -e '^$$' $(DEPTH_BUILD)/run.log | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(DEPTH_BUILD)/run.log; then \
	    grep -m 1 'BENCH FAIL' $(DEPTH_BUILD)/run.log; \
	    echo "FAIL: the run at PENDING_DEPTH $(DEPTH_VALUE) did not end with BENCH PASS (exit $$code), log in $(DEPTH_BUILD)/run.log"; exit 1; \
	  fi; \
	  echo "PASS: the run at PENDING_DEPTH $(DEPTH_VALUE)"
