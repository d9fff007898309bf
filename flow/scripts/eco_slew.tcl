# Slew ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time against the routed wires
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -violators
set_dont_use $::env(DONT_USE_CELLS)

# Repair the slew misses with routing open only around the cells that change
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# Route the changed nets, with the flow's own router settings
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(PLATFORM_DIR)/setRC.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Check the result against the routed wires again
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
