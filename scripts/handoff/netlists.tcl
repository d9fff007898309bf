# Hand-off netlists

source [file dirname [info script]]/common.tcl
set level [setting HANDOFF_LEVEL]
set database [input_file [setting HANDOFF_DB]]
set out [setting HANDOFF_OUT]
set ::check_name "handoff netlists"
file mkdir $out
puts "handoff netlists of $level from $database"
read_db $database

# List the physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  cannot_run "$database has no tap, filler or decap masters"
}

# Write the netlist with and without taps, fillers and decaps
attempt {write_verilog $out/${level}_physical.v}
puts "  $out/${level}_physical.v, every instance"
attempt {write_verilog -remove_cells $physical $out/$level.v}
puts "  $out/$level.v, without [llength $physical] physical-only masters"

# Write the top's abstract; the partition's comes with its timing views
if {[setting HANDOFF_ABSTRACT 0]} {
  attempt {write_abstract_lef -bloat_occupied_layers $out/$level.lef}
  puts "  $out/$level.lef"
}
