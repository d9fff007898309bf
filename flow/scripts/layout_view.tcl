# Layout view

# show cells, macros and pins, without wires or power
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# colour the level's main units, the partition's transmit and receive paths
# unless IMAGE_GROUPS names others
set groups {u_tx/* u_rx/*}
if {[info exists ::env(IMAGE_GROUPS)]} {
  set groups $::env(IMAGE_GROUPS)
}
set colour 0
foreach group $groups {
  select -type Inst -name $group -highlight $colour
  incr colour
}
gui::clear_selections

# keep the picture about IMAGE_WIDTH_PX pixels wide, 1,200 unless given
set pixels 1200
if {[info exists ::env(IMAGE_WIDTH_PX)]} {
  set pixels $::env(IMAGE_WIDTH_PX)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / double($pixels)}] $::env(IMAGE_FILE)
