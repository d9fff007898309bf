# Threshold swap of named cells on a routed level

# ASAP7's threshold flavours of a cell share its footprint, pins and
# routing, so a swap needs no placement or routing: only the final report,
# the parasitics and the GDS are written again.
#
# ECO_VT_SWAP       pairs of instance:master, separated by spaces; where it
#                   names none, the database is written unchanged
# ECO_VT_SOURCE_DIR the results folder whose 6_final.odb is swapped; the
#                   swapped database is written as this run's 6_1_fill.odb
#                   (with its .sdc), for 'make do-6_report do-gds'
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_VT_SOURCE_DIR)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set swaps [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_VT_SWAP)] ? $::env(ECO_VT_SWAP) : ""}]]
if {![llength $swaps]} {
  puts "Vt swap: ECO_VT_SWAP names no cell, so the database is written unchanged"
}
foreach pair $swaps {
  if {![regexp {^([^:]+):([^:]+)$} $pair -> name master_name]} {
    error "Vt swap: '$pair' is not instance:master"
  }
  # Try the database's spellings too: it escapes the brackets of a generate
  # block inside a path, and the slashes of a buffer named after a
  # hierarchical net
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name] [string map {/ \\/} $name]] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL"} {
    error "Vt swap: no instance $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Vt swap: no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "Vt swap: $master_name is not the footprint of [$old getName]"
  }
  set old_pins [lsort [lmap m [$old getMTerms] {$m getName}]]
  set new_pins [lsort [lmap m [$master getMTerms] {$m getName}]]
  if {$old_pins ne $new_pins} {
    error "Vt swap: $master_name has pins $new_pins, [$old getName] has $old_pins"
  }
  if {![$inst swapMaster $master]} {
    error "Vt swap: $name could not take $master_name"
  }
  puts "Vt swap: $name from [$old getName] to $master_name"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Vt swap: [llength $swaps] cells, written to $::env(RESULTS_DIR)/6_1_fill.odb"
