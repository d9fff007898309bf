# Partition and band placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set port_master [[$block findInst u_port0] getMaster]
set port_height [expr {[$port_master getHeight] / 1000.0}]
set edge $::env(PARTITION_EDGE_UM)
set side $::env(PARTITION_SIDE_UM)
set channel $::env(PARTITION_CHANNEL_UM)
set band $::env(BAND_HEIGHT_UM)
set pitch [expr {$port_height + $channel}]

# Stack the partitions, 7 to 4 from the south mirrored about x, the band, then 3 to 0
set band_bottom [expr {$edge + 4 * $port_height + 3 * $channel}]
set band_top [expr {$band_bottom + $band}]
foreach port {7 6 5 4} {
  set y [expr {$edge + (7 - $port) * $pitch}]
  place_macro -macro_name u_port$port -location [list $side $y] -orientation MX -exact
}
foreach port {3 2 1 0} {
  set y [expr {$band_top + (3 - $port) * $pitch}]
  place_macro -macro_name u_port$port -location [list $side $y] -orientation R0 -exact
}
puts "Macros: band from $band_bottom to $band_top um"

# Find the band's SRAMs by master and index
set banks {}
set copies {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { regexp {u_bank(\d)} $name -> index; dict set banks $index $inst }
    fakeram_256x64  { regexp {u_copy(\d)} $name -> index; dict set copies $index $inst }
  }
}
if {[dict size $banks] != 8 || [dict size $copies] != 8} {
  error "Macros: expected eight banks and eight copies, found [dict size $banks] and [dict size $copies]"
}
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / 1000.0}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / 1000.0}]
set copy_height [expr {[[[dict get $copies 0] getMaster] getHeight] / 1000.0}]

# Copies of ports 0 to 3 line the band's north edge, those of 4 to 7 its south
# edge, two keep-outs in from it so that theirs and the partition's do not overlap
set halo $::env(MACRO_ROWS_HALO_Y)
set north_copies [expr {$band_top - 2 * $halo - $copy_height}]
set south_copies [expr {$band_bottom + 2 * $halo}]
set core_west [expr {[$core xMin] / 1000.0}]
foreach port {0 1 2 3} {
  set x [expr {$core_west + $::env(COPY_WEST_UM) + $port * $::env(COPY_PITCH_UM)}]
  place_macro -macro_name [[dict get $copies $port] getName] -location [list $x $north_copies] -orientation R0
  place_macro -macro_name [[dict get $copies [expr {$port + 4}]] getName] -location [list $x $south_copies] -orientation R0
}

# Banks in two rows of facing pairs, the western bank of each pair mirrored so
# that both face the logic column between them
set gap [expr {($band - 4 * $halo - 2 * $copy_height - 2 * $bank_height) / 3.0}]
set north_banks [expr {$north_copies - $gap - $bank_height}]
set south_banks [expr {$south_copies + $copy_height + $gap}]
set column $::env(BAND_COLUMN_UM)
set pair [expr {2 * $bank_width + $column + $::env(BAND_PAIR_GAP_UM)}]
foreach slot {0 1 2 3} {
  set x [expr {$core_west + $::env(BAND_WEST_UM) + ($slot / 2) * $pair + ($slot % 2) * ($bank_width + $column)}]
  set orient [expr {$slot % 2 ? "R0" : "MY"}]
  place_macro -macro_name [[dict get $banks $slot] getName] -location [list $x $north_banks] -orientation $orient
  place_macro -macro_name [[dict get $banks [expr {$slot + 4}]] getName] -location [list $x $south_banks] -orientation $orient
}
