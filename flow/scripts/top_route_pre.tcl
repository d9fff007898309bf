# Top global route set-up

# Keep the grid's M6 straps off the partitions, for a database whose grid was
# built before partition_m6_trim.tcl ran after pdngen; it cuts nothing
# where it already ran
source $::env(FLOW_DIR)/scripts/partition_m6_trim.tcl

# Close M6 over the partitions
# The top reads an abstract without the partitions' M6 obstruction, so that
# M7 stays reachable over them (top_port_lef.py). Global routing must still
# keep off their M6.
set block [ord::get_db_block]
set closed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lnk_port"} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
  set_global_routing_region_adjustment $region -layer M6 -adjustment 1.0
  incr closed
}
if {$closed != 8} {
  error "Top route: expected eight partitions, found $closed"
}
puts "Top route: M6 closed over $closed partitions"
