# Hand-off parasitics, one corner a session

source [file dirname [info script]]/common.tcl
set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
set database [input_file [setting HANDOFF_DB]]
set spef [setting HANDOFF_SPEF]
set ::check_name "handoff parasitics"
puts "handoff parasitics of $level at $corner from $database"

# Read the corner's Liberty, which sets the units, then the database
suppress_message STA 1212
foreach file [corner_liberty $level [corner_role $corner]] {
  attempt {read_liberty $file}
}
read_db $database

# Take layer and via resistances from the platform, as the flow does
attempt {source [input_file [platform_value $level SET_RC_TCL]]}

# Extract the routed wires with the platform's rules
set rules [input_file [platform_value $level RCX_RULES]]
define_process_corner -ext_model_index 0 X
attempt {extract_parasitics -ext_model_file $rules}
file mkdir [file dirname $spef]
attempt {write_spef $spef}
if {[catch {exec grep -m 1 -c {^\*D_NET} $spef}]} {
  cannot_run "extraction found no routed net in $database"
}
puts "  $spef, extracted with $rules"
