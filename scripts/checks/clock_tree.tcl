# Clock skew and insertion delay across the hierarchy

source [file dirname [info script]]/common.tcl
set level [setting CHECK_LEVEL lnk_top]
set corner [setting CHECK_CORNER]
if {$corner ni {slow fast}} {
  cannot_run "CHECK_CORNER is $corner, not slow or fast"
}
open_report clock_tree_$corner $level
read_timing_design $level $corner

# Measure the trees as built, because the 5% derate is the timing checks'
# margin and the limits are the tree's own
unset_timing_derate
say "  arrivals of the rising clock edge, without derates"

# Collect the arrival at every register and SRAM clock pin, by clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "register"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    cannot_run "[get_full_name $pin] sees [llength $clocks] clocks"
  }
  set clock [get_property [lindex $clocks 0] full_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    cannot_run "no arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set unit [expr {[regexp {^(u_port\d+)/} $name -> copy] ? $copy : $level}]
  dict lappend sinks $clock [list $arrival $name $kind $unit]
}

# Report the spread of each tree and of each level within it
say ""
foreach clock [lsort [dict keys $sinks]] {
  if {$clock ne "clk_link" && ![string match clk_rx* $clock]} continue
  set list [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $list 0] earliest earliest_pin
  lassign [lindex $list end] latest latest_pin
  set srams [llength [lsearch -all -index 2 $list sram]]
  say [format "  %-8s %6d sinks (%d SRAM), earliest %6.1f ps at %s" $clock [llength $list] $srams $earliest $earliest_pin]
  say [format "  %-8s %6s latest %6.1f ps at %s" "" "" $latest $latest_pin]
  foreach unit [lsort -unique [lmap sink $list {lindex $sink 3}]] {
    set times [lmap sink $list {expr {[lindex $sink 3] eq $unit ? [lindex $sink 0] : [continue]}}]
    say [format "    %-8s %6d sinks, %6.1f to %6.1f ps" $unit [llength $times] \
           [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set tree [expr {$clock eq "clk_link" ? "clk_link" : "clk_rx"}]
  judge "$clock skew at $corner" [expr {$latest - $earliest}] max $limit(${tree}_skew_ps) ps
  judge "$clock insertion delay at $corner" $latest max $limit(${tree}_insertion_ps) ps
  say ""
}
foreach clock {clk_link clk_rx} {
  if {![llength [dict keys $sinks $clock*]]} {
    cannot_run "no register is clocked by $clock"
  }
}

# Compare each SRAM clock pin with the mean arrival at the registers that
# drive its inputs, leaving out SRAMs among the drivers
set arrival_of {}
dict for {clock list} $sinks {
  foreach sink $list {
    if {[lindex $sink 2] eq "register"} {
      dict set arrival_of [file dirname [lindex $sink 1]] [lindex $sink 0]
    }
  }
}
say "  SRAM clock pins against the registers that drive their inputs (ps)"
say [format "  %8s %8s %8s %8s %8s  %s" "SRAM" "earliest" "mean" "latest" "offset" "instance"]
set srams [lsearch -all -inline -index 2 [dict get $sinks clk_link] sram]
if {![llength $srams]} {
  cannot_run "no SRAM clock pin on clk_link"
}
foreach sram $srams {
  lassign $sram sram_arrival clock_pin
  set instance [get_cells -of_objects [get_pins $clock_pin]]
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $clock_pin]]
  set drivers {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
    if {[get_property $start is_port]} continue
    set register [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $arrival_of $register]} {
      lappend drivers [dict get $arrival_of $register]
    }
  }
  if {![llength $drivers]} {
    cannot_run "no register drives [get_full_name $instance]"
  }
  set first [tcl::mathfunc::min {*}$drivers]
  set last [tcl::mathfunc::max {*}$drivers]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$drivers]] / [llength $drivers]}]
  say [format "  %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $sram_arrival $first $mean $last [expr {$mean - $sram_arrival}] [get_full_name $instance]]
  lappend offsets [expr {$mean - $sram_arrival}]
}
if {$corner eq "slow"} {
  judge "least SRAM clock offset at slow" [tcl::mathfunc::min {*}$offsets] min $limit(sram_offset_slow_min_ps) ps
  judge "greatest SRAM clock offset at slow" [tcl::mathfunc::max {*}$offsets] max $limit(sram_offset_slow_max_ps) ps
} else {
  judge "least SRAM clock offset at fast" [tcl::mathfunc::min {*}$offsets] min $limit(sram_offset_fast_min_ps) ps
}
finish
