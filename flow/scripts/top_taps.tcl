# Taps for the band and the channels

set tap $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Find the channels, the gaps of at most the channel limit between stacked partitions
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lnk_port"} {
    lappend partitions [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set limit [expr {round($::env(CHANNEL_LIMIT_UM) * 1000)}]
set ::channels {}
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
  if {$gap <= $limit} {
    lappend ::channels [list [lindex $lower 1] [lindex $upper 0]]
  }
}
puts "Taps: [llength $::channels] channels between partitions"

proc in_channel {y} {
  foreach channel $::channels {
    if {$y >= [lindex $channel 0] && $y < [lindex $channel 1]} { return 1 }
  }
  return 0
}

# Take out the stock checkerboard in the channel rows, keeping the row-end caps
set removed 0
foreach inst [$block getInsts] {
  if {![string match TAP_* [$inst getName]]} continue
  if {[in_channel [lindex [$inst getLocation] 1]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Put a tap every pitch along each channel row, shifted by half a pitch from
# row to row, so that no cell there is more than half a pitch from a tap
set master [[ord::get_db] findMaster $tap]
set pitch [expr {round($::env(CHANNEL_TAP_PITCH_UM) * 1000)}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![in_channel [$box yMin]]} continue
  set site [[$row getSite] getWidth]
  set shift [expr {(([$box yMin] / [[$row getSite] getHeight]) % 2) * $pitch / 2}]
  for {set x [expr {[$box xMin] + $pitch / 2 + $shift}]} {$x < [$box xMax] - $pitch / 4} {incr x $pitch} {
    set cell [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
    $cell setOrient [$row getOrient]
    $cell setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
    $cell setPlacementStatus LOCKED
    incr added
  }
}
puts "Taps: replaced $removed stock taps in the channels by $added at a $::env(CHANNEL_TAP_PITCH_UM) um pitch"
