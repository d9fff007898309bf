# Replay store placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [expr {round($::env(SRAM_CHANNEL_UM) * 1000)}]
set east_gap [expr {round($::env(SRAM_EAST_GAP_UM) * 1000)}]

# Find the replay SRAMs, the even bank to the west
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "Macros: expected two fakeram7_64x256 in the partition, found [llength $srams]"
}

# Place both against the north core edge at the east end, pins facing west,
# with a routing channel between them that serves the eastern one's pins
set master [[$block findInst [lindex $srams 0]] getMaster]
set x [expr {[$core xMax] - $east_gap - [$master getWidth]}]
set y [expr {[$core yMax] - [$master getHeight]}]
foreach name [lreverse $srams] {
  place_macro -macro_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -orientation R0
  set x [expr {$x - $channel - [$master getWidth]}]
}
foreach name $srams {
  set inst [$block findInst $name]
  puts "Macros: $name at [expr {[$inst getLocation]}] [$inst getOrient]"
}
