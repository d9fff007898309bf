# Top after detailed route

# Remove the M6 obstructions over the partitions
# They stand in for the abstract's own during routing only (top_drt_pre.tcl).
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Top route: $removed M6 obstructions removed"
