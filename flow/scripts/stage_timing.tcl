# Timing of a stage database, clocks propagated
#
# Reads STAGE_DB and STAGE_SDC; STAGE_PARASITICS is 'placement' or
# 'global_routing' (the database must then hold the global route's guides).
# Prints the worst slack of each corner and the ten worst endpoints of setup
# at the slow corner and of hold at the fast one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
switch -- $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { error "Stage timing: STAGE_PARASITICS must be placement or global_routing" }
}
puts "Stage timing of $::env(STAGE_DB), parasitics from $::env(STAGE_PARASITICS) (ps)"
foreach corner $::env(CORNERS) {
  puts [format "  %-5s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts "  setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
foreach {kind corner} [list max $slow min $fast] {
  puts "Worst [expr {$kind eq {max} ? {setup} : {hold}}] endpoints at $corner"
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "  %8.1f  %s <- %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
