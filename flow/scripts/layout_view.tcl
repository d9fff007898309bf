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

# colour the transmit and receive paths
select -type Inst -name "u_tx/*" -highlight 0
select -type Inst -name "u_rx/*" -highlight 1
gui::clear_selections

# keep the picture about 1,200 pixels wide
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1200.0}] $::env(IMAGE_FILE)
