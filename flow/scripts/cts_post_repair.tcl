# Clock tree stage after the saved tree: the reset feed, then timing repair

if {[env_var_equals CLOCK_TRUNK 1]} {
  source $::env(FLOW_DIR)/scripts/clock_trunk_resets.tcl
}

# Clock gates on the macro tree, delayed to their units' free registers
if {[env_var_equals CLOCK_GATE_BALANCE 1]} {
  source $::env(FLOW_DIR)/scripts/clock_gate_balance.tcl
}

# Time against the built tree
# The flow has unset SDC_FILE by now, so the constraints come by a name of
# their own. The port budgets then count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
