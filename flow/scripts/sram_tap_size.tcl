# SRAM tap sizes on the routed tree

# The tree stage sizes and places each SRAM's clock tap on estimated wires,
# and the routed ECO's gate balance then moves the registers that drive the
# SRAMs: on clean-2's top the flat SRAM leads ran from 31.6 to 94.8 ps at SS
# and down to 2.7 ps at FF. Here every size in SRAM_TAP_SIZES is tried on
# each tap on the routed wires. A size whose SS lead lies within
# SRAM_CLOCK_WINDOW_PS of SRAM_CLOCK_OFFSET_PS wins if its FF lead is the
# largest, and otherwise the smallest SS error wins, as in the partition's
# clock ECO. Leads are read without the derates, as the project's clock check
# reads them, and the level's constraints are read again afterwards. The
# launching registers are this level's own: a partition's registers behind
# its timing view are left out, so where they feed an SRAM too, the flat lead
# differs from the one judged here.
#
# A hook runs in its caller's scope, so every variable here starts with stap_.
set stap_block [ord::get_db_block]
set stap_offset $::env(SRAM_CLOCK_OFFSET_PS)
set stap_window $::env(SRAM_CLOCK_WINDOW_PS)
set stap_fast_floor $::env(SRAM_CLOCK_FAST_MIN_PS)
set stap_sizes {}
foreach stap_name $::env(SRAM_TAP_SIZES) {
  set stap_cell [lindex [get_lib_cells -quiet */$stap_name] 0]
  if {$stap_cell eq ""} {
    error "SRAM tap size: no cell $stap_name"
  }
  lappend stap_sizes $stap_cell
}

proc stap_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
    }
  }
  $paths finish
  if {$late eq ""} {
    error "SRAM tap size: no clock arrives at [get_full_name $pin] at the $corner corner"
  }
  return [expr {$late * 1e12}]
}

# SS and FF leads of an SRAM clock pin behind the registers that drive it
proc stap_leads {clock_pin launch_pins} {
  set leads {}
  foreach corner {slow fast} {
    set total 0.0
    foreach pin $launch_pins {
      set total [expr {$total + [stap_arrival $pin $corner]}]
    }
    lappend leads [expr {$total / [llength $launch_pins] - [stap_arrival $clock_pin $corner]}]
  }
  return $leads
}

proc stap_score {leads offset window fast_floor} {
  lassign $leads lead fast_lead
  set error [expr {abs($lead - $offset)}]
  if {$error <= $window && $fast_lead >= $fast_floor} {
    return [list 0 [expr {-$fast_lead}]]
  }
  if {$error <= $window} {
    return [list 1 [expr {$fast_floor - $fast_lead}]]
  }
  return [list 2 $error]
}

proc stap_better {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0]}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1]}]
}

unset_timing_derate
set stap_taps [get_cells -quiet sram_clock_tap_*]
if {![llength $stap_taps]} {
  error "SRAM tap size: the level has no SRAM clock tap"
}
set stap_in_window 0
foreach stap_tap $stap_taps {
  set stap_net [get_nets -of_objects [get_pins -of_objects $stap_tap -filter "direction==output"]]
  set stap_sram ""
  foreach stap_load [get_pins -of_objects $stap_net -filter "direction==input"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $stap_load] ref_name]]} {
      set stap_sram [get_cells -of_objects $stap_load]
      set stap_clock_pin $stap_load
    }
  }
  if {$stap_sram eq ""} {
    error "SRAM tap size: [get_full_name $stap_tap] drives no SRAM"
  }

  # Launching registers of the SRAM's inputs
  set stap_inputs [lmap pin [get_pins -of_objects $stap_sram -filter "direction==input"] {get_full_name $pin}]
  set stap_inputs [lsearch -all -inline -not -exact $stap_inputs [get_full_name $stap_clock_pin]]
  set stap_launch {}
  foreach cell [get_fanin -to [get_pins $stap_inputs] -flat -startpoints_only -only_cells] {
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || $ref eq "lnk_port"} continue
    set clock_pins [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {[llength $clock_pins] == 1} {
      lappend stap_launch $clock_pins
    }
  }
  # An SRAM fed only from partition pins has no register of this level to
  # lead; its tap stays as built, and the log says so
  if {![llength $stap_launch]} {
    puts "SRAM tap size: no register of this level launches into [get_full_name $stap_sram], so [get_full_name $stap_tap] stays as built"
    continue
  }

  # Try every size
  set stap_start [lindex [get_lib_cells -of_objects $stap_tap] 0]
  set stap_leads [stap_leads $stap_clock_pin $stap_launch]
  set stap_best [list [stap_score $stap_leads $stap_offset $stap_window $stap_fast_floor] $stap_start $stap_leads]
  set stap_first $stap_leads
  foreach stap_size $stap_sizes {
    replace_cell $stap_tap $stap_size
    set stap_leads [stap_leads $stap_clock_pin $stap_launch]
    set stap_score [stap_score $stap_leads $stap_offset $stap_window $stap_fast_floor]
    if {[stap_better $stap_score [lindex $stap_best 0]]} {
      set stap_best [list $stap_score $stap_size $stap_leads]
    }
  }
  lassign $stap_best stap_score stap_size stap_leads
  replace_cell $stap_tap $stap_size
  if {[lindex $stap_score 0] == 0} {
    incr stap_in_window
  }
  puts [format "SRAM tap size: %s on %s: %s to %s, lead %.1f to %.1f ps SS, %.1f to %.1f ps FF" \
    [get_full_name $stap_sram] [get_full_name $stap_tap] [get_property $stap_start name] [get_property $stap_size name] \
    [lindex $stap_first 0] [lindex $stap_leads 0] [lindex $stap_first 1] [lindex $stap_leads 1]]
}
puts "SRAM tap size: $stap_in_window of [llength $stap_taps] SRAMs in the window at SS with at least $stap_fast_floor ps of lead at FF"

# Restore the derates with the level's constraints
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
