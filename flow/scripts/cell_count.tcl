# Cell count after synthesis

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

# Count by kind and by unit, two levels down
set total 0
set kinds {}
set units {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^(BUF|HB)}          { set kind buffer }
    {^TIE}               { set kind tie }
    {^(DFF|SDF)}         { set kind flop }
    {^ICG}               { set kind gate }
    {^fakeram}           { set kind macro }
    default              { set kind logic }
  }
  if {[[$inst getMaster] getType] eq "BLOCK" && $kind ne "macro"} {
    set kind partition
  }
  dict incr kinds $kind
  incr total
  set unit [join [lrange [split [$inst getName] /] 0 end-1] /]
  set unit [join [lrange [split $unit /] 0 1] /]
  if {$unit eq ""} { set unit (top) }
  dict incr units "$unit $kind"
}

foreach kind {logic flop gate buffer tie macro partition} {
  dict incr kinds $kind 0
}
set logic [expr {$total - [dict get $kinds buffer] - [dict get $kinds tie] - [dict get $kinds macro] - [dict get $kinds partition]}]
set report [open $::env(REPORTS_DIR)/synth_cell_count.txt w]
foreach channel [list stdout $report] {
  puts $channel "Cells of $::env(DESIGN_NAME) after synthesis"
  puts $channel [format "  %-28s %8d" "all cells" $total]
  puts $channel [format "  %-28s %8d" "without buffers, ties, macros" $logic]
  puts $channel [format "  %-28s %8d" "estimate" $::env(CELL_ESTIMATE)]
  foreach kind {logic flop gate buffer tie macro partition} {
    puts $channel [format "  %-28s %8d" $kind [dict get $kinds $kind]]
  }
  puts $channel "  by unit (logic, flops, buffers):"
  foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
    set row {}
    foreach kind {logic flop buffer} {
      lappend row [expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0}]
    }
    puts $channel [format "    %-26s %8d %8d %8d" $unit {*}$row]
  }
}
close $report
