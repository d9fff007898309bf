# Top detailed route set-up

# Block M6 over the partitions
# The top's abstract of the partition leaves M6 out for the global router's
# sake (top_port_lef.py), so detailed routing gets the obstruction here.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lnk_port"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blocked
}
if {$blocked != 8} {
  error "Top route: expected eight partitions, found $blocked"
}
puts "Top route: M6 blocked over $blocked partitions"
