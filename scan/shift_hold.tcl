# Shift hold where a chain slips

source [file dirname [file dirname [file normalize [info script]]]]/scripts/checks/common.tcl
set level [setting SCAN_LEVEL]
set corner [setting SCAN_CORNER fast]
open_report shift_hold_$corner $level

# Read the corner's Liberty and the database
suppress_msg 1212 1140
foreach file [corner_liberty $level $corner] {
  attempt {read_liberty $file}
}
set database [input_file [setting SCAN_DB]]
attempt {read_db $database}
say "  database $database, corner $corner"

# Constrain in shift mode with the clocks propagated
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
attempt {read_sdc [input_file $project_root/constraints/$level.sdc]}
set_propagated_clock [all_clocks]

proc unclocked_registers {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] in {INF -INF}} {
      incr count
    }
  }
  return $count
}
set registers [llength [all_registers -clock_pins]]
say "  register clock pins without a rising clock edge, scan_en at 1: [unclocked_registers] of $registers"

# Free scan_en again. Held at 1 it makes every clock gate's SE constant, and
# OpenSTA then takes only the kit ICG's conditional falling arc, so no flop
# behind a clock gate gets a rising clock edge.
unset_case_analysis [get_ports scan_en]
set unclocked [unclocked_registers]
say "  register clock pins without a rising clock edge, scan_en free: $unclocked of $registers"
if {$unclocked} {
  cannot_run "$unclocked register clock pins have no rising clock edge"
}

# Take the routed parasitics when there are any, else estimate from placement
if {[setting SCAN_SPEF ""] ne ""} {
  attempt {read_spef [input_file $::env(SCAN_SPEF)]}
  say "  parasitics $::env(SCAN_SPEF)"
} else {
  attempt {source [input_file [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl]}
  attempt {estimate_parasitics -placement}
  say "  parasitics estimated from placement"
}

proc flop_pin {flop pin} {
  set found [get_pins -quiet "$flop/$pin"]
  if {![llength $found]} {
    cannot_run "no pin $flop/$pin in the database"
  }
  return $found
}


# Each line names a chain, the capturing flop's position, the launching flop
# and the capturing flop, as scan_shift.py writes them
set pairs [split [string trim [read [open [input_file [setting SCAN_SLIPS]]]]] \n]
if {![llength $pairs]} {
  cannot_run "no flop pairs in $::env(SCAN_SLIPS)"
}
set worst ""
set worst_slack 1e30
say [format "\n  %5s %6s %9s %9s %9s %9s  %s" chain flop early late skew "hold" "launch -> capture"]
foreach pair $pairs {
  if {[llength $pair] != 4} {
    cannot_run "unparsed pair line: $pair"
  }
  lassign $pair chain position launch capture
  set launch_clock [flop_pin $launch CLK]
  set capture_clock [flop_pin $capture CLK]
  set capture_input [flop_pin $capture SI]
  set paths [find_timing_paths -path_delay min -from $launch_clock -to $capture_input]
  if {![llength $paths]} {
    cannot_run "no timed path from $launch to $capture/SI"
  }
  set slack [get_property [lindex $paths 0] slack]
  set launch_arrival [get_property $launch_clock arrival_min_rise]
  set capture_arrival [get_property $capture_clock arrival_max_rise]
  say [format "  %5d %6d %9.1f %9.1f %9.1f %9.1f  %s -> %s" $chain $position $launch_arrival $capture_arrival \
         [expr {$capture_arrival - $launch_arrival}] $slack $launch $capture]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst $pair
  }
}

# Show the worst pair in full
lassign $worst chain position launch capture
say ""
sta::redirect_string_begin
report_checks -path_delay min -from [flop_pin $launch CLK] -to [flop_pin $capture SI] -format full_clock_expanded
say [sta::redirect_string_end]
close $check_report
exit 0
