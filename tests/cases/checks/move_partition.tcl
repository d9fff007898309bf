# Top with a widened channel

# Move u_port0 5 um north, which widens its channel to u_port1 past 12 um
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set partition [$block findInst u_port0]
set step [expr {5 * [$block getDbUnitsPerMicron]}]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y + $step}]
$partition setPlacementStatus FIRM
puts "Moved u_port0 from y $y to [expr {$y + $step}] (database units)"
file mkdir [file dirname $::env(CHECK_MOVED)]
write_db $::env(CHECK_MOVED)
