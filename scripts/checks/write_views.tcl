# Netlist and parasitics for the timing checks

source [file dirname [info script]]/common.tcl
set level [setting CHECK_LEVEL]
set database [input_file [setting CHECK_DB]]
set stage [file rootname [file tail $database]]
open_report views_$stage $level
set out $::check_folder
say "  database $database"
read_db $database
set block [ord::get_db_block]

# Write the netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$stage.v
say "  netlist $out/$stage.v"

# Count routed nets
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr wired
  }
}
say "  nets with routed wires: $wired"

# Take layer and via resistances from the platform, as the flow does, after
# the Liberty that sets the units
suppress_message STA 1212
foreach file [corner_liberty $level slow] {
  attempt {read_liberty $file}
}
attempt {source [input_file [platform_value $level SET_RC_TCL]]}

# Extract routed wires, or estimate from placement for an earlier stage
set parasitics [setting CHECK_PARASITICS extract]
if {$parasitics eq "extract"} {
  if {!$wired} {
    cannot_run "$database has no routed wires to extract"
  }
  set rules [input_file [platform_value $level RCX_RULES]]
  define_process_corner -ext_model_index 0 X
  attempt {extract_parasitics -ext_model_file $rules}
  attempt {write_spef $out/$stage.spef}
  say "  parasitics extracted with $rules"
} elseif {$parasitics eq "placement"} {
  attempt {estimate_parasitics -placement -spef_file $out/$stage.spef}
  say "  parasitics estimated from placement, for development only"
} else {
  cannot_run "CHECK_PARASITICS is $parasitics, not extract or placement"
}
say "  parasitics $out/$stage.spef"
say "$::check_name: written"
close $::check_report
