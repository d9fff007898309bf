# Constraints of one mode and corner, as sign-off reads them

source [file dirname [info script]]/common.tcl
set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
set mode [setting HANDOFF_MODE]
set database [input_file [setting HANDOFF_DB]]
set spef [input_file [setting HANDOFF_SPEF]]
set sdc_out [setting HANDOFF_SDC]
set ::check_name "handoff constraints"
if {$mode ni {func shift}} {
  cannot_run "unknown mode $mode"
}
set role [corner_role $corner]
puts "handoff constraints of $level, mode $mode at $corner"

# Load the layout with its macros by their Liberty, and its parasitics
suppress_message STA 1212
foreach file [handoff_liberty $level $corner] {
  attempt {read_liberty $file}
}
read_db $database
read_parasitics $spef

# Source the committed constraints from the project's root with the mode's
# variables, after the tree, as the sign-off command does
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set sdc [input_file $project_root/constraints/$level.sdc]
cd $project_root
attempt {uplevel #0 [list source $sdc]}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write them out as plain SDC
file mkdir [file dirname $sdc_out]
attempt {write_sdc -no_timestamp -digits 4 $sdc_out}
puts "  $sdc_out from $sdc, SIGNOFF_MODE $mode, SIGNOFF_CORNER $corner, [llength [all_clocks]] clocks"
