# Port buffers beside their partition pins, on a placed database
#
# Reads ALIGN_IN and writes ALIGN_OUT: port_buffer_align.tcl moves the
# buffers, detailed placement legalizes them with the flow's padding (none),
# and the placement must then be legal. Used where the alignment comes after
# the placement stage (top-route-5, on its tree-stage database); a new run
# gets it from PRE_DETAIL_PLACE_TCL.
foreach align_var {ALIGN_IN ALIGN_OUT FLOW_DIR} {
  if {![info exists ::env($align_var)]} {
    error "Port buffer align: $align_var is not set"
  }
}
read_db $::env(ALIGN_IN)
source $::env(FLOW_DIR)/scripts/port_buffer_align.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement
# check_placement stops with an error where a cell is not legal
if {[catch {check_placement -verbose} align_message]} {
  error "Port buffer align: placement not legal after legalizing: $align_message"
}

# Distance from each moved buffer to its pin, after legalizing
set align_block [ord::get_db_block]
set align_far 0
set align_worst 0.0
foreach align_inst [$align_block getInsts] {
  if {![string match BUF* [[$align_inst getMaster] getName]]} continue
  foreach align_iterm [$align_inst getITerms] {
    set align_net [$align_iterm getNet]
    if {$align_net eq "NULL" || [$align_net getSigType] ne "SIGNAL" || [llength [$align_net getBTerms]]} continue
    set align_loads [lsearch -all -inline -not [lmap align_other [$align_net getITerms] {expr {[$align_other getInst] eq $align_inst ? "" : $align_other}}] ""]
    if {[llength $align_loads] != 1} continue
    # A port buffer: its other net joins a die pin
    set align_port 0
    foreach align_side [$align_inst getITerms] {
      set align_side_net [$align_side getNet]
      if {$align_side_net ne "NULL" && $align_side_net ne $align_net && [$align_side_net getSigType] eq "SIGNAL" && [llength [$align_side_net getBTerms]]} { set align_port 1 }
    }
    if {!$align_port} continue
    set align_pin [lindex $align_loads 0]
    if {[[[$align_pin getInst] getMaster] getName] ne "lnk_port"} continue
    set align_box [$align_pin getBBox]
    lassign [$align_inst getLocation] align_x align_y
    set align_d [expr {(abs($align_x - [$align_box xMin]) + abs($align_y - [$align_box yMin])) / 1000.0}]
    if {$align_d > $align_worst} { set align_worst $align_d }
    if {$align_d > 10.0} { incr align_far }
  }
}
puts [format "Port buffer align: after legalizing, the farthest buffer stands %.1f um from its partition pin, %d over 10 um (pins on the band-facing edges, which stay, included)" $align_worst $align_far]
write_db $::env(ALIGN_OUT)
