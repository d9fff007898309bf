# Hold by corner

source [file dirname [info script]]/common.tcl
set level [setting CHECK_LEVEL]
set corner [setting CHECK_CORNER]
set flat [setting CHECK_FLAT 0]
set names {slow SS typical TT fast FF}
if {![dict exists $names $corner]} {
  cannot_run "CHECK_CORNER is $corner, not slow, typical or fast"
}
set corner_name [dict get $names $corner]
set scope [expr {$flat ? "flat" : $level}]
open_report hold_$corner_name $scope

# Link the partition alone, or the top flat with every copy
if {$flat || $level eq "lnk_port"} {
  if {$flat && $level ne "lnk_top"} {
    cannot_run "a flat report starts from lnk_top, not $level"
  }
  lassign [read_timing_design $level $corner] unannotated partial
} elseif {$level eq "lnk_top"} {
  set views $project_root/build/checks/lnk_top
  set netlist [input_file [setting CHECK_TOP_NETLIST $views/6_final.v]]
  set spef [input_file [setting CHECK_TOP_SPEF $views/6_final.spef]]
  set port_views $project_root/build/flow/lnk_port/results/asap7/lnk_port/base
  set port_liberty [input_file [setting CHECK_PORT_LIBERTY $port_views/lnk_port_$corner_name.lib]]

  # Read the corner's Liberty and the partition's timing view of it
  suppress_msg 1212 1140
  set liberty [concat [corner_liberty $level $corner] [list $port_liberty]]
  say "  corner $corner: [llength $liberty] Liberty files, the partition by $port_liberty"
  foreach file $liberty {
    attempt {read_liberty $file}
  }
  attempt {read_verilog $netlist}
  attempt {link_design $level}
  say "  top netlist $netlist"
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] eq ""} {
      cannot_run "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
    }
  }

  # Constrain in functional mode, then read the parasitics after the port loads
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  set sdc [input_file $project_root/constraints/$level.sdc]
  attempt {read_sdc $sdc}
  set_propagated_clock [all_clocks]
  say "  constraints $sdc, SIGNOFF_MODE func, clocks propagated"
  attempt {read_spef $spef}
  say "  top parasitics $spef"

  # Count drivers with loads but without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated 0
  set partial 0
  set section ""
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      set pin [get_pins -quiet $driver]
      if {![llength $pin]} {
        set pin [get_ports -quiet $driver]
      }
      if {$section eq "" || ![llength $pin]} {
        cannot_run "unparsed annotation report line: $line"
      }
      if {$section eq "partial"} {
        incr partial
      } elseif {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
        incr unannotated
      }
    } elseif {![regexp {^(  \S+)?$} $line]} {
      cannot_run "unparsed annotation report line: $line"
    }
  }
  if {$section ne "partial"} {
    cannot_run "no annotation report"
  }
  say "  drivers with loads but no parasitics $unannotated, with some loads unannotated $partial"
} else {
  cannot_run "unknown level $level"
}

# Summarize hold over every path
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {![llength [all_clocks]] || abs($hold_wns) > 1e20} {
  cannot_run "no clock or no timed path after the constraints"
}
set failing [sta::endpoint_violation_count min]
say [format "\n  hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $hold_wns $hold_tns $failing]

# List the worst endpoints, one path each, with the unit at each end. Copy
# each path's figures at once, because the next search frees its paths.
set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set row [list [get_property $path slack]]
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set unit port
    } else {
      set cell [get_cells -of_objects $pin]
      set path [split [get_full_name $cell] /]
      if {[get_property $cell ref_name] eq "lnk_port"} {
        set unit [get_full_name $cell]
      } elseif {[llength $path] > 1} {
        set unit [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] /]
      } else {
        set unit $level
      }
    }
    lappend row $unit $name
  }
  lappend rows $row
}
say "\n  Worst hold paths"
say [format "  %9s  %-14s %-14s %s" slack start end "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  lassign $row slack start_unit start end_unit end
  say [format "  %9.1f  %-14s %-14s %s -> %s" $slack $start_unit $end_unit $start $end]
}

# Write the five worst paths in full beside the summary
set details $::check_folder/hold_${corner_name}_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $details
say "  full paths of the five worst in $details"

# Judge the slack at the corner's limit
say ""
judge "drivers with loads but no parasitics" $unannotated max 0 ""
judge "drivers with loads partly unannotated" $partial max 0 ""
set bound [expr {$corner eq "typical" ? $limit(typical_hold_wns_ps) : $limit(hold_wns_ps)}]
judge "hold WNS at $corner_name" $hold_wns min $bound ps
finish
