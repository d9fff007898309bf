# Mutant miters

FORMAL_BUILD ?= build/formal

.PHONY: formal

# every miter, the one that must fail included
formal:
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD)
