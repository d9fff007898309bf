# Flat timing across the hierarchy

source [file dirname [info script]]/common.tcl
set level [setting CHECK_LEVEL lnk_top]
set corner [setting CHECK_CORNER]
open_report timing_$corner $level
lassign [read_timing_design $level $corner] unannotated partial

# Summarize slack over every path
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {![llength [all_clocks]] || abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  cannot_run "no clock or no timed path after the constraints"
}
say [format "\n  setup WNS %9.1f ps  TNS %11.1f ps  %d violating endpoints" \
       $setup_wns $setup_tns [sta::endpoint_violation_count max]]
say [format "  hold  WNS %9.1f ps  TNS %11.1f ps  %d violating endpoints" \
       $hold_wns $hold_tns [sta::endpoint_violation_count min]]

# List the worst paths through the partition pins, or from and to the ports
# of the partition alone
if {$level eq "lnk_top"} {
  set searches [list [list -through [get_pins -of_objects [get_cells -filter "ref_name == lnk_port" *]]]]
} else {
  set searches [list [list -from [all_inputs]] [list -to [all_outputs]]]
}
# Copy each path's figures at once, because the next search frees its paths
foreach delay {max min} {
  set rows {}
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -path_delay $delay \
                    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      set row [list [get_property $path slack]]
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $pin]
        if {[regexp {^(u_port\d+)/} $name -> copy]} {
          lappend row $copy $name
        } else {
          lappend row [expr {[get_property $pin is_port] ? "port" : $level}] $name
        }
      }
      lappend rows $row
    }
  }
  say [format "\n  Worst %s paths across the boundary" [expr {$delay eq "max" ? "setup" : "hold"}]]
  say [format "  %9s  %-10s %-10s %s" slack start end "startpoint -> endpoint"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack start_unit start end_unit end
    say [format "  %9.1f  %-10s %-10s %s -> %s" $slack $start_unit $end_unit $start $end]
  }
}

# Judge the slack; the typical corner is held for hold only
say ""
judge "drivers with loads but no parasitics" $unannotated max 0 ""
judge "drivers with loads partly unannotated" $partial max 0 ""
if {$corner eq "typical"} {
  judge "hold WNS at typical" $hold_wns min $limit(typical_hold_wns_ps) ps
} else {
  judge "setup WNS at $corner" $setup_wns min $limit(setup_wns_ps) ps
  judge "hold WNS at $corner" $hold_wns min $limit(hold_wns_ps) ps
}
finish
