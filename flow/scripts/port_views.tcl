# Partition abstract and timing view

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Read the constraints without input drivers, because write_timing_model
# would add the clock driver's delay to every arc
set ::env(LNK_TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)

# Take parasitics from the wires once routed, from global routing once the
# tree stands, else from placement
# Once routed, the final report's SPEF is read: extract_parasitics in this
# session left the wires unannotated for the written corner (a routed net of
# 6.7 fF timed at its 1.0 fF of pins), so the views' boundary arcs came out
# too fast against flat timing.
if {$::env(VIEW_STAGE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$::env(VIEW_STAGE) eq "5_1_grt"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write one corner a session, so that no view takes another corner's delays
if {[llength $::env(CORNERS)] != 1} {
  error "Views: give exactly one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set name [dict get {slow SS typical TT fast FF} $corner]
set folder $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_DIR)]} {
  set folder $::env(VIEW_DIR)
}
write_timing_model -scene $corner $folder/$::env(DESIGN_NAME)_$name.lib
write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
puts "Views: $::env(DESIGN_NAME)_$name.lib and $::env(DESIGN_NAME).lef written to $folder from $::env(VIEW_STAGE)"

# Record the mean register arrival behind clk_link, which the top's clock
# trunk matches at the band. Derates stay off, as in the tree's own measure.
unset_timing_derate
set arrivals {}
foreach pin [all_registers -clock clk_link -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "Views: no clk_link register has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set out [open $folder/$::env(DESIGN_NAME)_clock_$name.txt w]
puts $out [format "clk_link %d %.2f %.2f %.2f" [llength $arrivals] $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out
puts [format "Views: clk_link registers at %s, mean %.1f ps from the pin" $name $mean]
