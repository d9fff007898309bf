# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Unit of a pin: its first two levels of hierarchy, or the port
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set path [split [get_full_name [get_cells -of_objects $pin]] /]
  if {[llength $path] == 1} {
    return [lindex $path 0]
  }
  return [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] /]
}

set report [open $::env(REPORTS_DIR)/placed_timing.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Summary at each corner
say "Placed timing of $::env(DESIGN_NAME), parasitics estimated from placement (ps)"
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -corner $corner -max]
  set tns [sta::total_negative_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  say [format "  %-5s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f" $corner $setup $tns $hold]
}
say "  setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"

# Twenty worst endpoints at the slow corner, with logic depth and units
say "\nWorst setup paths at the slow corner, one per endpoint"
say [format "%8s %5s %5s  %-18s %-18s %s" slack cells logic "start unit" "end unit" "start -> end"]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 19]
proc say_path {end} {
  set cells 0
  set logic 0
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    incr cells
    if {![regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr logic
    }
  }
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  say [format "%8s %5d %5d  %-18s %-18s %s -> %s" [format %.1f [get_property $end slack]] \
    $cells $logic [unit_of $start] [unit_of $finish] [get_full_name $start] [get_full_name $finish]]
}
foreach end $ends {
  say_path $end
}

# Keep the worst path's ends, because the next search frees these paths
set worst_path [list -from [get_property [lindex $ends 0] startpoint] -to [get_property [lindex $ends 0] endpoint]]

# Ten worst paths between registers, which the ports' budgets do not set
say "\nWorst setup paths between registers at the slow corner"
set internal [find_timing_paths -path_delay max -scenes slow -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $internal] 0 9] {
  say_path $end
}


# Worst paths by unit pair
say "\nFailing endpoints at the slow corner by start and end unit"
set pairs {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack]
  }
  lassign [dict get $pairs $key] count worst
  dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::pairs $a] 1] < [lindex [dict get $::pairs $b] 1] ? -1 : 1}}}} [dict keys $pairs]] {
  lassign [dict get $pairs $key] count worst
  say [format "  %-44s %6d endpoints, worst %8s" $key $count [format %.1f $worst]]
}

# Cells, area and threshold voltages after placement
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
say [format "\nStandard cells %d (taps aside), area %.0f um2, SLVT %.1f%% of cells" $cells $area [expr {100.0 * $slvt / $cells}]]

say "\nWorst path at the slow corner"
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 {*}$worst_path
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 {*}$worst_path \
  >> $::env(REPORTS_DIR)/placed_timing.txt
