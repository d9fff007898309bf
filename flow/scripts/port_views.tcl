# Partition abstract and timing view

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Read the constraints without input drivers, because write_timing_model
# would add the clock driver's delay to every arc
set ::env(LNK_TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)

# Take parasitics from the wires once routed, else from placement
if {$::env(VIEW_STAGE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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
