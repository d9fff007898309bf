# Mutant miters

FORMAL_BUILD ?= build/formal

.PHONY: formal formal-link-rule formal-link-rule-bad formal-check-rule formal-check-rule-bad
.PHONY: formal-queue-rule formal-flush-rule formal-packer-rule
.PHONY: formal-queue-rule-bad formal-flush-rule-bad formal-packer-rule-bad

# every miter, the one that must fail included
formal: formal-link-rule formal-check-rule formal-queue-rule formal-flush-rule formal-packer-rule
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD)

# Prove the link controller's restart rule, which packer_next_gate_link
# assumes. sby reads the files from the project root.
formal-link-rule:
	mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/link_rule formal/link_rule.sby

# Run the same proof on a controller that leaves LINK_ACTIVE on an init
# request without a restart, which must fail
link_rule_bad := $(FORMAL_BUILD)/link_rule_bad
formal-link-rule-bad:
	rm -rf $(link_rule_bad) && mkdir -p $(link_rule_bad)
	sed '/if (got_request) begin/,/link_restart <= 1/{/link_restart <= 1/d}' rtl/port/lnk_link_ctrl.sv > $(link_rule_bad)/lnk_link_ctrl.sv
	sed 's|^rtl/port/lnk_link_ctrl.sv|$(link_rule_bad)/lnk_link_ctrl.sv|' formal/link_rule.sby > $(link_rule_bad)/link_rule.sby
	if sby -f -d $(link_rule_bad)/run $(link_rule_bad)/link_rule.sby > $(link_rule_bad)/sby.log 2>&1; then \
	  echo "NOT DETECTED: the proof passed a controller without the restart"; exit 1; \
	fi
	grep -q 'DONE (FAIL' $(link_rule_bad)/sby.log || { tail -5 $(link_rule_bad)/sby.log; echo "NOT DETECTED: the proof failed for another reason"; exit 1; }
	echo "== failed as expected"

# Prove the receive check's acceptance rule, which the receive-queue miters
# assume
formal-check-rule:
	mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/check_rule formal/check_rule.sby

# Run it on a check that accepts a flit whatever the queue's room, which
# must fail
check_rule_bad := $(FORMAL_BUILD)/check_rule_bad
formal-check-rule-bad:
	rm -rf $(check_rule_bad) && mkdir -p $(check_rule_bad)
	sed 's/^\(  assign accept = .*\) && !(word_ends && !queue_room);/\1;/' rtl/port/lnk_rx_check.sv > $(check_rule_bad)/lnk_rx_check.sv
	cmp -s rtl/port/lnk_rx_check.sv $(check_rule_bad)/lnk_rx_check.sv && { echo "NOT DETECTED: the bad check is not written"; exit 1; } || true
	sed 's|^rtl/port/lnk_rx_check.sv|$(check_rule_bad)/lnk_rx_check.sv|' formal/check_rule.sby > $(check_rule_bad)/check_rule.sby
	if sby -f -d $(check_rule_bad)/run $(check_rule_bad)/check_rule.sby > $(check_rule_bad)/sby.log 2>&1; then \
	  echo "NOT DETECTED: the proof passed a check without the room rule"; exit 1; \
	fi
	grep -q 'DONE (FAIL' $(check_rule_bad)/sby.log || { tail -5 $(check_rule_bad)/sby.log; echo "NOT DETECTED: the proof failed for another reason"; exit 1; }
	echo "== failed as expected"

# Prove the rules that the other miters assume, each on the module as
# written and on the changed copy
formal-queue-rule:
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD) --timeout 3600 --rule queue_rule

formal-flush-rule:
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD) --timeout 3600 --rule flush_rule

formal-packer-rule:
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD) --timeout 3600 --rule packer_rule

# Run each of them on a bad input, which must fail: the queue without the
# reservation rule, a replay that starts before the flush ends, and ready
# without the packer's byte check
formal-queue-rule-bad:
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD) --timeout 3600 --rule queue_rule --bad

formal-flush-rule-bad:
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD) --timeout 3600 --rule flush_rule --bad

formal-packer-rule-bad:
	$(PYTHON) formal/run_miter.py --build $(FORMAL_BUILD) --timeout 3600 --rule packer_rule --bad
