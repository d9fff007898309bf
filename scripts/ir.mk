# Drop breakdown by grid segment

IR_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IR_ROOT  := $(abspath $(IR_DIR)/..)
IR_CASES := $(IR_ROOT)/tests/cases/ir
IR_WORK  ?= $(IR_ROOT)/build/ir
PYTHON   ?= python3

ir_breakdown = $(PYTHON) $(IR_DIR)/ir_breakdown.py
ir_case = $(ir_breakdown) lnk_top $(2) --ir $(IR_CASES)/$(1) --widths $(IR_CASES)/$(1)/$(2).widths.tsv

.PHONY: ir-breakdown-lnk_port ir-breakdown-lnk_top test-ir-breakdown

# Both supplies of a level, from its last sign-off drop analysis
ir-breakdown-lnk_port ir-breakdown-lnk_top: ir-breakdown-%:
	status=0; \
	for net in VDD VSS; do $(ir_breakdown) $* $$net --work $(IR_WORK) || status=1; done; \
	exit $$status

# Bad inputs: each doctored case must fail with its own message
ir_expect = output=$$($(call ir_case,$(2),VDD) 2>&1); status=$$?; echo "$$output" | tail -1; \
  if [ $$status -ne 0 ] && echo "$$output" | grep -qF '$(1)'; then echo "== failed as expected"; \
  else echo "== expected '$(1)', got exit $$status"; exit 1; fi

# Figures of the well-formed case, worked out by hand in tests/cases/ir/README.rst
IR_GOOD_LINES := \
  'Worst terminal: 13.750 mV, 1.964% at c2/' \
  '| V6 and below, via stack | 4.167 mV | 30.3% |' \
  '| M4 to M1, rails | 9.583 mV | 69.7% |' \
  '| total | 13.749 mV | 100.0% |' \
  '| u_port0 | 10.833 mV, 1.548% | 10.832 mV | 0.50 mA |' \
  'Worst of the band'"'"'s own cells: 13.750 mV, 1.964% at c2/' \
  '| V1 | 2 | 2.00 mA |' \
  'Current from the sources: 2.50 mA'

test-ir-breakdown:
	@echo "== drop breakdown, script without its resistances"
	@$(call ir_expect,has no ::so::ohms (missing section),no_ohms)
	@echo "== drop breakdown, a segment with a word for a coordinate"
	@$(call ir_expect,VDD.current.csv:3: unparsed line,bad_line)
	@echo "== drop breakdown without the terminal voltages"
	@$(call ir_expect,missing file,no_voltage)
	@echo "== drop breakdown of a net without segments"
	@$(call ir_expect,holds no grid segment,empty_net)
	@echo "== drop breakdown, one terminal 2 mV off its node"
	@$(call ir_expect,so a breakdown would not add up,off_voltage)
	@for net in VDD VSS; do \
	  echo "== drop breakdown of the well-formed case, $$net"; \
	  output=$$($(call ir_case,good,$$net) 2>&1) || { echo "$$output"; echo "== the well-formed case failed"; exit 1; }; \
	  for line in $(IR_GOOD_LINES); do \
	    echo "$$output" | grep -qF "$$line" || { echo "$$output"; echo "== expected '$$line'"; exit 1; }; \
	  done; \
	  echo "== $$net figures as expected"; \
	done
