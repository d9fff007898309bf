# Top global route set-up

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

# Take the hold buffers off the ports that feed a partition pin beside them
# The tree stage's repair delays these inputs at FF, but with no row beside the
# pins its buffers stand in the channels, and their detours overflowed the
# edge strips. Their hold stays open at this level and is reported by
# sign-off. The nets are kept as they are through the later repairs.
set reach [expr {round($::env(PORT_FEED_REACH_UM) * 1000)}]
set port_master [[$block findInst u_port0] getMaster]
set removed {}
set kept {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set chain {}
  set end ""
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[$cell getMaster] eq $port_master} {
      set end $load
      break
    }
    if {![string match hold* [$cell getName]]} break
    lappend chain [$cell getName]
    set net [[$cell findITerm Y] getNet]
  }
  if {$end eq "" || ![llength $chain]} continue
  set port_box [$bterm getBBox]
  lassign [$end getAvgXY] - x y
  if {abs([$port_box xMin] - $x) + abs([$port_box yMin] - $y) > $reach} continue
  lappend removed {*}$chain
  lappend kept $bterm
}
if {[llength $removed]} {
  remove_buffers {*}$removed
  foreach bterm $kept {
    [$bterm getNet] setDoNotTouch 1
  }
}
puts "Top route: [llength $removed] hold buffers removed from [llength $kept] ports beside partition pins"
