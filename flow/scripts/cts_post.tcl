# Clock tree timing repair

# Bring far leaves to their registers and balance the port registers where
# the level asks for it, hang each SRAM on an early tap, and reorder the
# chains by leaf
if {[env_var_equals CLOCK_LEAF_SPLIT 1]} {
  source $::env(FLOW_DIR)/scripts/clock_leaf_split.tcl
}
if {[env_var_equals CLOCK_TRUNK 1]} {
  source $::env(FLOW_DIR)/scripts/clock_trunk.tcl
}
if {[env_var_equals PORT_CLOCK_BALANCE 1]} {
  source $::env(FLOW_DIR)/scripts/port_clock_balance.tcl
}
source $::env(FLOW_DIR)/scripts/sram_clock.tcl
if {[env_var_equals SRAM_CLOCK_REFINE 1]} {
  source $::env(FLOW_DIR)/scripts/sram_clock_refine.tcl
}
detailed_placement
if {[env_var_equals CLOCK_TRUNK 1]} {
  trunk_update
  trunk_table "after the SRAM taps and legalization"
  trunk_levels "after the SRAM taps and legalization"
}
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
# The tree as built, from which the stage can restart (cts_resume.tcl)
write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb
source $::env(FLOW_DIR)/scripts/cts_post_repair.tcl
