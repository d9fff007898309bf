# Top grid, after pdngen: M5 strap ends cut back at the partition edges, and
# the M6 straps kept off the partitions
source $::env(FLOW_DIR)/scripts/strap_trim.tcl
source $::env(FLOW_DIR)/scripts/partition_m6_trim.tcl
