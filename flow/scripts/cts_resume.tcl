# Clock tree stage, restarted from the saved tree

# Reads 4_0_cts_tree.odb, which cts_post.tcl writes once the tree, the
# trunk, the SRAM taps and the chain order stand, and runs what follows it
# in the stage (cts_post_repair.tcl). The result is the stage's own
# 4_1_cts.odb and 4_cts.sdc, as cts.tcl writes them.
utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_0_cts_tree.odb 3_place.sdc

# The tree's clock wire estimate, as cts_pre.tcl sets it
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/cts_post_repair.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
