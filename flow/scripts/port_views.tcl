# Partition abstract and timing view

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without input drivers, because write_timing_model
# would add the clock driver's delay to every arc
set ::env(LNK_TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write one corner a session, so that no view takes another corner's delays
if {[llength $::env(CORNERS)] != 1} {
  error "Views: give exactly one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Views: $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef written"
