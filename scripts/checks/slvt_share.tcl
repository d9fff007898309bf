# SLVT share of the standard cells

source [file dirname [info script]]/common.tcl
set level [setting CHECK_LEVEL]
set database [input_file [setting CHECK_DB $project_root/build/flow/$level/results/asap7/$level/base/6_final.odb]]
open_report slvt_share $level
say "  database $database"
read_db $database

# Count instances by threshold voltage, taps, fillers, decaps and macros aside
set counts {L 0 R 0 SL 0 SRAM 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" || [physical_only $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> threshold]} {
    cannot_run "no threshold voltage in the name of $name"
  }
  dict incr counts $threshold
  incr total
}
if {!$total} {
  cannot_run "$database holds no standard cells"
}

# Report and judge
say "  standard-cell instances $total (taps, fillers, decaps and macros aside)"
dict for {threshold count} $counts {
  say [format "    %-5s %8d  %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
judge "SLVT instances, share of standard cells" [expr {100.0 * [dict get $counts SL] / $total}] \
  max $limit(slvt_share_pct) %
finish
