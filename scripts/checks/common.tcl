# Physical check helpers

set checks_dir [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $checks_dir]]
set check_name "physical check"
set check_failures {}

# Read the limits, then any test's own
source $checks_dir/limits.tcl
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
  source $::env(CHECK_LIMITS)
}

# Stop a check that cannot run
proc cannot_run {message} {
  set line "$::check_name: CANNOT RUN: $message"
  puts $line
  if {[info exists ::check_report]} {
    puts $::check_report $line
    close $::check_report
  }
  exit 2
}

# Environment setting, required unless a default is given
proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  cannot_run "$name is not set"
}

# Run a reading step, and stop the check if the tool rejects its input
proc attempt {script} {
  if {[catch {uplevel 1 $script} message]} {
    cannot_run $message
  }
}

proc input_file {path} {
  if {![file isfile $path]} {
    cannot_run "missing $path"
  }
  return $path
}

# Open the report under build/checks/LEVEL, or CHECK_OUT
proc open_report {name level} {
  set ::check_name $name
  set ::check_folder [setting CHECK_OUT $::project_root/build/checks/$level]
  file mkdir $::check_folder
  set ::check_report [open $::check_folder/$name.txt w]
  say "$name of $level"
}

proc say {text} {
  puts $text
  puts $::check_report $text
  flush stdout
}

# Compare a figure with its limit; relation is max, min or below
proc judge {label value relation limit unit} {
  switch -- $relation {
    max   { set met [expr {$value <= $limit}]; set rule "at most" }
    min   { set met [expr {$value >= $limit}]; set rule "at least" }
    below { set met [expr {$value < $limit}]; set rule "under" }
    default { cannot_run "unknown relation $relation" }
  }
  set verdict [expr {$met ? "ok" : "FAIL"}]
  say [format "  %-44s %10.2f %-3s %s %g  %s" $label $value $unit $rule $limit $verdict]
  if {!$met} {
    lappend ::check_failures $label
  }
}

# Print the verdict and exit 1 when a figure missed its limit
proc finish {} {
  if {[llength $::check_failures]} {
    say "$::check_name: FAIL ([join $::check_failures {, }])"
    close $::check_report
    exit 1
  }
  say "$::check_name: PASS"
  close $::check_report
  exit 0
}

# A variable of the platform as the flow sets it for a level
proc platform_value {level name} {
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  set config [input_file $::project_root/flow/$level/config.mk]
  if {[catch {exec make --no-print-directory -s -C $flow_home DESIGN_CONFIG=$config \
                 FLOW_DIR=$::project_root/flow PROJECT_ROOT=$::project_root \
                 WORK_HOME=$::project_root/build/checks/flow print-$name} output]} {
    cannot_run "could not read $name from the platform: $output"
  }
  foreach line [split $output \n] {
    if {[regexp "^$name: (.*)\$" $line -> value]} {
      return [string trim $value]
    }
  }
  cannot_run "no $name in the platform's settings"
}

# Standard-cell Liberty of a corner plus the level's SRAMs
proc corner_liberty {level corner} {
  set variables {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
  if {![dict exists $variables $corner]} {
    cannot_run "unknown corner $corner"
  }
  set files [concat [platform_value $level [dict get $variables $corner]] \
               [platform_value $level ADDITIONAL_LIBS]]
  if {![llength $files]} {
    cannot_run "no Liberty files for $corner"
  }
  foreach file $files {
    input_file $file
  }
  return $files
}

# Physical-only masters: taps, fillers and decaps
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# Link a level for timing at one corner, the top flat with every partition
# copy, and read its parasitics and functional constraints
proc read_timing_design {level corner} {
  set views $::project_root/build/checks
  set port_netlist [input_file [setting CHECK_PORT_NETLIST $views/lnk_port/6_final.v]]
  set port_spef [input_file [setting CHECK_PORT_SPEF $views/lnk_port/6_final.spef]]
  if {$level eq "lnk_top"} {
    set top_netlist [input_file [setting CHECK_TOP_NETLIST $views/lnk_top/6_final.v]]
    set top_spef [input_file [setting CHECK_TOP_SPEF $views/lnk_top/6_final.spef]]
  }

  # Read the corner's Liberty, quietly about the kit's known warnings
  suppress_msg 1212 1140
  set liberty [corner_liberty $level $corner]
  say "  corner $corner: [llength $liberty] Liberty files"
  foreach file $liberty {
    attempt {read_liberty $file}
  }

  # Link the netlists
  attempt {read_verilog $port_netlist}
  say "  partition netlist $port_netlist"
  if {$level eq "lnk_top"} {
    attempt {read_verilog $top_netlist}
    say "  top netlist $top_netlist"
  }
  attempt {link_design $level}

  # Refuse a black box, since its paths would go unseen
  set leaves 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq ""} {
      cannot_run "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
    }
  }
  say "  $leaves leaf instances, all with a timing model"

  # Annotate every level, each copy of the partition from its own path.
  # The top goes first, because a later read_spef of the top drops what the
  # partitions' parasitics added to the nets that cross their pins.
  if {$level eq "lnk_top"} {
    set copies [lsort [lmap copy [get_cells -filter "ref_name == lnk_port" *] {get_full_name $copy}]]
    if {[llength $copies] != 8} {
      cannot_run "found [llength $copies] copies of lnk_port, not 8"
    }
    set annotate [list [list "" $top_spef]]
    foreach copy $copies {
      lappend annotate [list $copy $port_spef]
    }
    say "  top parasitics $top_spef"
    say "  partition parasitics $port_spef, read for [join $copies { }]"
  } else {
    set annotate [list [list "" $port_spef]]
    say "  partition parasitics $port_spef"
  }
  foreach item $annotate {
    lassign $item path spef
    attempt {read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $spef}
  }

  # Constrain in functional mode with the clocks propagated
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  set sdc [input_file $::project_root/constraints/$level.sdc]
  attempt {read_sdc $sdc}
  if {$level eq "lnk_top"} {
    partition_crossings $copies
  }
  set_propagated_clock [all_clocks]
  say "  constraints $sdc, SIGNOFF_MODE func, clocks propagated"

  # Read the parasitics again, because OpenSTA times a port load set after
  # the SPEF wrongly until the SPEF is read again
  foreach item $annotate {
    lassign $item path spef
    attempt {read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $spef}
  }

  # Count drivers with loads but without parasitics; an unused SRAM output
  # has no net to annotate
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set section ""
  set unannotated 0
  set partial 0
  foreach line $annotation {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq ""} {
        cannot_run "unparsed annotation report line: $line"
      }
      set pin [get_pins -quiet $driver]
      if {![llength $pin]} {
        set pin [get_ports -quiet $driver]
      }
      if {![llength $pin]} {
        cannot_run "annotation report names $driver, which is not found"
      }
      set loads [expr {[llength [get_fanout -from $pin -flat -pin_levels 1]] - 1}]
      if {$section eq "partial"} {
        incr partial
      } elseif {$loads > 0} {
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
  return [list $unannotated $partial]
}

# Apply the partition's clock crossings to every copy. The top's constraints
# see the partition as a black box, so a flat session would otherwise time
# the elastic buffer's crossings as synchronous paths. Each crossing line of
# the partition's SDC is run once a copy, with that copy's clocks and
# registers.
namespace eval flat {
  proc registers {pattern} {
    variable copy
    variable names
    variable cells
    set found [lsearch -all -glob $names $copy/$pattern]
    if {![llength $found]} {
      cannot_run "no register of $copy matches $pattern"
    }
    return [lmap index $found {lindex $cells $index}]
  }

  proc crossing {bound from to} {
    set_max_delay $bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
  }
}

proc partition_crossings {copies} {
  set sdc [input_file $::project_root/constraints/lnk_port.sdc]
  set lines [lsearch -all -inline -regexp [split [read [open $sdc]] \n] {^crossing }]
  if {![llength $lines]} {
    cannot_run "no crossing in $sdc"
  }
  set flat::cells [all_registers -cells]
  set flat::names [lmap cell $flat::cells {get_full_name $cell}]
  foreach copy $copies {
    if {![regexp {(\d+)$} $copy -> port]} {
      cannot_run "no port number in $copy"
    }
    set flat::copy $copy
    set flat::link_clock clk_link
    set flat::rx_clock clk_rx$port
    foreach line $lines {
      attempt {namespace eval flat $line}
    }
  }
  say "  partition crossings from $sdc, [llength $lines] a copy"

  # Release the partition's resets from hold as its own SDC does
  # The partition takes its resets through synchronizers and holds them
  # false for hold from its ports. Flat, those ports are pins, so the
  # exception goes through each copy's pins.
  set released {}
  foreach line [split [read [open $sdc]] \n] {
    if {[regexp {^set_false_path -hold -from \[get_ports \{([^\}]+)\}\]$} $line -> names]} {
      lappend released {*}$names
    }
  }
  foreach copy $copies {
    foreach name $released {
      attempt {set_false_path -hold -through [get_pins $copy/$name]}
    }
  }
  say "  partition resets released from hold through [llength $released] pins a copy ([join $released { }])"
}
