# Top timing view, one corner a session

source [file dirname [info script]]/common.tcl
set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
set database [input_file [setting HANDOFF_DB]]
set spef [input_file [setting HANDOFF_SPEF]]
set liberty_out [setting HANDOFF_LIBERTY]
set ::check_name "handoff timing model"
puts "handoff timing model of $level at $corner from $database"

# Read the corner's Liberty, the partition's view of that corner included
suppress_message STA 1212
set liberty [handoff_liberty $level $corner]
foreach file $liberty {
  attempt {read_liberty $file}
}
read_db $database
read_parasitics $spef

# Read the constraints on the built tree without input drivers, because
# write_timing_model would add the clock driver's delay to every arc
set ::env(LNK_TIMING_VIEW) 1
set ::clock_tree_built 1
set sdc [input_file $project_root/constraints/$level.sdc]
attempt {read_sdc $sdc}
set_propagated_clock [all_clocks]

# Read the parasitics again, because a port load set after the SPEF is timed
# wrongly until the SPEF is read again
read_parasitics $spef
set_clock_latency -source 0 [all_clocks]

# Write the view
file mkdir [file dirname $liberty_out]
attempt {write_timing_model $liberty_out}
puts "  $liberty_out, [llength $liberty] Liberty files read, parasitics $spef"
