# Hold repair cells against the cell area

source [file dirname [info script]]/common.tcl
set level [setting CHECK_LEVEL]
set database [input_file [setting CHECK_DB $project_root/build/flow/$level/results/asap7/$level/base/6_final.odb]]
open_report hold_cells $level
say "  database $database"
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sum the standard cells, and the cells that repair_timing -hold inserts
# (named holdN) or that are delay cells (HB*)
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" || [physical_only $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  set repair [regexp {(^|/)hold\d+$} [$inst getName]]
  set delay [string match HB* $name]
  if {$repair || $delay} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count $repair
    incr delay_count [expr {$delay && !$repair}]
    dict incr masters $name
  }
}
if {$cell_area == 0} {
  cannot_run "$database holds no standard cells"
}

# Report and judge
say [format "  standard-cell area %.1f um2 (taps, fillers and decaps aside)" $cell_area]
say "  hold repair cells (holdN) $hold_count, other delay cells (HB*) $delay_count"
say [format "  their area %.1f um2" $hold_area]
dict for {name count} $masters {
  say [format "    %-28s %6d" $name $count]
}
judge "hold cells, share of standard-cell area" [expr {100.0 * $hold_area / $cell_area}] \
  below $limit(hold_cell_area_pct) %
finish
