# Area recovery probe on a final database

# Nothing is written back. The recovery runs last, as in the stock flow's
# repair, on the final report's parasitics, and the standard-cell area and
# both slacks are read before and after it.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 1
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# Sum cells and macros as the utilization check does
proc probe_area {block micron} {
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $total
}

# Read the starting point
set area_before [probe_area $block $micron]
puts [format "Recovery probe: before %.1f um2, %.3f %%" $area_before [expr {100.0 * $area_before / $core_area}]]
report_worst_slack -max
report_worst_slack -min

# Recover with the level's setup margin
# Without an incremental global route the resizer's cell swaps crash in the
# router's callback (signal 11 in GlobalRouter::addDirtyNet).
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -recover_power 100 -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose

# Read the result
set area_after [probe_area $block $micron]
puts [format "Recovery probe: after %.1f um2 (%+.1f um2), %.3f %%" \
  $area_after [expr {$area_after - $area_before}] [expr {100.0 * $area_after / $core_area}]]
report_worst_slack -max
report_worst_slack -min
report_tns -min
