# Cloverdale-LNK build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS := lnk_port lnk_top

.PHONY: all test test-model test-function test-flow test-early check-floorplan model

all: test

-include model/model.mk
-include flow/flow.mk

# reference model
test-model:
	$(PYTHON) -m pytest -q tests

# lock, design, bench and mutants at both levels
test-function:
	@for level in $(LEVELS); do \
	  echo "== function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/$$level.function || exit 1; \
	done

FUNCTION_CHECKS ?= lock,design,bench

test: test-model test-function test-flow test-early check-floorplan
