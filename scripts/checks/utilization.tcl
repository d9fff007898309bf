# Routed partition utilization

source [file dirname [info script]]/common.tcl
set level lnk_port
set database [input_file [setting CHECK_DB $project_root/build/flow/$level/results/asap7/$level/base/6_final.odb]]
open_report utilization $level
say "  database $database"
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sum cells and macros, taps included, fillers and decaps aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area == 0 || $cell_area == 0} {
  cannot_run "$database has no core or no cells"
}

# Report and judge
say [format "  core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($micron)}] \
       [expr {[$core dy] / double($micron)}] $core_area]
say [format "  standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
judge "utilization, cells and macros over the core" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] max $limit(partition_utilization_pct) %
finish
