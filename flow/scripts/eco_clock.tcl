# Clock ECO on the routed partition

# The tree stage places the SRAM taps and the leaves on estimated wires, and
# routing moves them. On port-route-6 the taps drifted out of the SRAM
# window (leads of 63.5 and 46.5 ps at SS) and three leaves left on a branch
# 100 um west of their registers came 50 ps after the registers' mean. This
# pass sizes each tap on the routed wires and gives the late leaves a driver
# of their own, then routes what changed.
source $::env(SCRIPTS_DIR)/load.tcl
if {[env_var_exists_and_non_empty ECO_STA_THREADS]} {
  set_thread_count $::env(ECO_STA_THREADS)
}
load_design 6_1_fill.odb 6_1_fill.sdc

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Measure the tree as built, since the 5% derate is the timing's margin
unset_timing_derate
set block [ord::get_db_block]
set clock_name $::env(PORT_CLOCK_NAME)
set corners {slow fast}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Late clock arrival at a pin and corner
proc clock_arrival {pin corner} {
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
    error "Clock ECO: no clock arrives at [get_full_name $pin] at the $corner corner"
  }
  return $late
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Clock port behind a net through buffers only, or nothing behind a gate
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Collect the registers on the clock
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne $clock_name} continue
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend register_pins $pin
}
if {![llength $register_pins]} {
  error "Clock ECO: no register on $clock_name"
}
foreach corner $corners {
  puts "Clock ECO: [llength $register_pins] registers on $clock_name, mean [ps [mean_arrival $register_pins $corner]] ps at the $corner corner"
}

# Open the routing for the edits
remove_fillers
global_route -start_incremental
set eco_before {}
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [[$inst getMaster] getName]
}
set touched {}

# Size the tree's buffers to their loads where the level asks for it
if {[env_var_exists_and_non_empty ECO_CLOCK_LEAF_SIZES]} {
  source $::env(FLOW_DIR)/scripts/clock_leaf_size.tcl
}

# SRAM taps
# Each tap tries every size on its routed wires. A size whose SS lead lies
# in the window wins if its FF lead is the largest; otherwise the smallest
# SS error wins.
set offset [expr {$::env(SRAM_CLOCK_OFFSET_PS) * 1e-12}]
set window [expr {$::env(SRAM_CLOCK_WINDOW_PS) * 1e-12}]
set fast_floor [expr {$::env(ECO_SRAM_FAST_MIN_PS) * 1e-12}]
set tap_masters [lmap name $::env(SRAM_CLOCK_BUFFERS) {lindex [get_lib_cells */$name] 0}]

proc tap_leads {clock_pin launch_pins} {
  set leads {}
  foreach corner {slow fast} {
    lappend leads [expr {[mean_arrival $launch_pins $corner] - [clock_arrival $clock_pin $corner]}]
  }
  return $leads
}

proc tap_score {leads offset window fast_floor} {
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

proc score_better {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0]}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1]}]
}

set unplaced {}
foreach tap [get_cells sram_clock_tap_*] {
  set tap_net [get_nets -of_objects [get_pins -of_objects $tap -filter "direction==output"]]
  set sram ""
  foreach load [get_pins -of_objects $tap_net -filter "direction==input"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $load] ref_name]]} {
      set sram [get_cells -of_objects $load]
      set clock_pin $load
    }
  }
  if {$sram eq ""} {
    error "Clock ECO: [get_full_name $tap] drives no SRAM"
  }

  # Launching registers of the SRAM's inputs
  set inputs [get_pins -of_objects $sram -filter "direction==input"]
  set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] [get_full_name $clock_pin]]
  set launch_pins {}
  foreach cell [get_fanin -to [get_pins $inputs] -flat -startpoints_only -only_cells] {
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set clock_pins [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {[llength $clock_pins] == 1} {
      lappend launch_pins $clock_pins
    }
  }
  if {![llength $launch_pins]} {
    error "Clock ECO: no register launches into [get_full_name $sram]"
  }

  # Try every size
  set start_master [lindex [get_lib_cells -of_objects $tap] 0]
  set leads [tap_leads $clock_pin $launch_pins]
  set best [list [tap_score $leads $offset $window $fast_floor] $start_master $leads]
  puts "Clock ECO: [get_full_name $sram] on [get_full_name $tap] ([get_property $start_master name]), lead [ps [lindex $leads 0]] ps SS, [ps [lindex $leads 1]] ps FF, [llength $launch_pins] launching registers"
  foreach master $tap_masters {
    replace_cell $tap $master
    set leads [tap_leads $clock_pin $launch_pins]
    set score [tap_score $leads $offset $window $fast_floor]
    puts "Clock ECO:   [get_property $master name]: lead [ps [lindex $leads 0]] ps SS, [ps [lindex $leads 1]] ps FF"
    if {[score_better $score [lindex $best 0]]} {
      set best [list $score $master $leads]
    }
  }
  lassign $best score master leads
  replace_cell $tap $master
  puts "Clock ECO: [get_full_name $tap] takes [get_property $master name], lead [ps [lindex $leads 0]] ps SS, [ps [lindex $leads 1]] ps FF"
  if {[lindex $score 0] != 0} {
    puts "Clock ECO: no size of [get_full_name $tap] puts [get_full_name $sram] in the window, so other taps are tried below"
    lappend unplaced [list [get_full_name $tap] [get_full_name $clock_pin] $launch_pins $leads]
  }
}

# Late leaves
# A leaf of the ungated tree whose registers come more than
# ECO_CLOCK_LATE_PS after the mean of every register at SS is taken off its
# branch, with the other late leaves of that branch, and given a driver at
# their centre.
set late_limit [expr {$::env(ECO_CLOCK_LATE_PS) * 1e-12}]
set register_mean [mean_arrival $register_pins slow]
set leaves {}
foreach pin $register_pins {
  set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$leaf eq "NULL" || ![string match clkbuf_* [$leaf getName]]} continue
  set upper $leaf
  set gated 0
  while {$upper ne "NULL"} {
    if {![string match BUF* [[$upper getMaster] getName]]} {
      set gated 1
      break
    }
    set upper [net_driver [[$upper findITerm A] getNet]]
  }
  if {!$gated} {
    dict lappend leaves [$leaf getName] $pin
  }
}
set branches {}
set late_pins {}
dict for {name pins} $leaves {
  set offset_late [expr {[mean_arrival $pins slow] - $register_mean}]
  if {$offset_late > $late_limit} {
    set leaf [$block findInst $name]
    dict lappend branches [[[$leaf findITerm A] getNet] getName] $leaf
    lappend late_pins {*}$pins
    puts "Clock ECO: leaf $name, [llength $pins] registers, [ps $offset_late] ps after the mean"
  }
}

# Give each branch's late leaves a driver and find its tap and size
# The new nets have no routed parasitics, so the choice is made on the
# placement estimate of every net, by the spread of all registers. A tap on
# one of the tree's double-spaced upper nets loaded half the tree on
# port-route-6 (13 ps later from clknet_1_1_0 down), so those nets are left
# alone.
set buffer_masters [lmap name $::env(CTS_BUF_LIST) {[ord::get_db] findMaster $name}]
set drivers {}
dict for {branch late} $branches {

  # Size and re-tap the port balance's own buffer where it drives only these
  # leaves, so that no buffer is left without a load
  set branch_net [$block findNet $branch]
  set own_buffer [net_driver $branch_net]
  set own [expr {$own_buffer ne "NULL" && [string match port_clock_buffer_* [$own_buffer getName]]
                 && [llength [$branch_net getITerms]] == [llength $late] + 1}]

  set taps {}
  set tap [expr {$own ? [[$own_buffer findITerm A] getNet] : $branch_net}]
  while {$tap ne "NULL"} {
    set source [net_driver $tap]
    if {$source eq "NULL" || ![string match clkbuf_* [$source getName]]} break
    if {[$tap getNonDefaultRule] eq "NULL"} {
      lappend taps $tap
    }
    set tap [[$source findITerm A] getNet]
  }

  # Leave late leaves on a double-spaced branch as they are, since every
  # tap above them is double spaced too
  if {![llength $taps]} {
    puts "Clock ECO: [join [lmap leaf $late {$leaf getName}] {, }] stay on $branch, which has no tap without the tree's double spacing"
    continue
  }
  if {$own} {
    set input_net [[$own_buffer findITerm A] getNet]
    dict set touched [$input_net getName] $input_net
    dict set touched $branch $branch_net
    dict set drivers [$own_buffer getName] $taps
    puts "Clock ECO: [$own_buffer getName] drives only late leaves, so it is sized and re-tapped in place of a new driver"
    continue
  }

  set x 0
  set y 0
  foreach leaf $late {
    lassign [$leaf getLocation] leaf_x leaf_y
    incr x $leaf_x
    incr y $leaf_y
  }
  set driver [odb::dbInst_create $block [lindex $buffer_masters 0] "clock_eco_buffer_[dict size $drivers]"]
  $driver setLocation [expr {$x / [llength $late]}] [expr {$y / [llength $late]}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$driver getName]_net"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$driver findITerm A] connect [$block findNet $branch]
  dict set touched [$net getName] $net
  dict set touched $branch [$block findNet $branch]
  foreach leaf $late {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
  }
  dict set drivers [$driver getName] $taps
}
if {[dict size $drivers]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  dict for {name taps} $drivers {
    set driver [$block findInst $name]
    set best ""
    foreach tap $taps {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $tap
      foreach master $buffer_masters {
        $driver swapMaster $master
        estimate_parasitics -placement
        set spread 0.0
        foreach corner $corners {
          set times [lmap pin $register_pins {clock_arrival $pin $corner}]
          set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
        }
        if {$best eq "" || $spread < [lindex $best 0]} {
          set best [list $spread $tap $master]
        }
      }
    }
    if {$best eq ""} {
      error "Clock ECO: no tap for $name without the tree's double spacing"
    }
    lassign $best spread tap master
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tap
    $driver swapMaster $master
    dict set touched [$tap getName] $tap
    puts "Clock ECO: $name on [$tap getName] through [$master getName], registers spread over [ps $spread] ps (estimated)"
  }
} else {
  puts "Clock ECO: no leaf is more than $::env(ECO_CLOCK_LATE_PS) ps after the mean"
}

# SRAM taps on other branches
# A tap that no size puts in the window tries every branch net of its own
# ungated tree within SRAM_CLOCK_REACH_UM (leaf nets aside) as its driver.
# The new wire has no routed parasitics, so each try is estimated, and the
# estimate's error on the tap as routed is added to it.
if {[llength $unplaced]} {
  if {![dict size $drivers]} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set reach [expr {$::env(SRAM_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron]}]
  foreach entry $unplaced {
    lassign $entry tap_name clock_name_pin launch_pins routed_leads
    set tap [get_cells $tap_name]
    set clock_pin [get_pins $clock_name_pin]
    set tap_inst [$block findInst $tap_name]
    set estimated [tap_leads $clock_pin $launch_pins]
    set corrections [list [expr {[lindex $routed_leads 0] - [lindex $estimated 0]}] \
                       [expr {[lindex $routed_leads 1] - [lindex $estimated 1]}]]
    lassign [$tap_inst getLocation] tap_x tap_y
    set start_net [[$tap_inst findITerm A] getNet]
    set start_master [lindex [get_lib_cells -of_objects $tap] 0]
    set source [clock_source $start_net]
    if {$source eq ""} {
      error "Clock ECO: $tap_name is not on an ungated tree"
    }
    set best [list [tap_score $routed_leads $offset $window $fast_floor] $start_net $start_master $routed_leads]
    set tried 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_tap_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
      lassign [$inst getLocation] x y
      if {abs($x - $tap_x) + abs($y - $tap_y) > $reach} continue
      if {[clock_source $out] ne $source} continue
      set upper_only 1
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set upper_only 0
          break
        }
      }
      if {!$upper_only} continue
      [$tap_inst findITerm A] disconnect
      [$tap_inst findITerm A] connect $out
      foreach master $tap_masters {
        replace_cell $tap $master
        estimate_parasitics -placement
        set leads [tap_leads $clock_pin $launch_pins]
        set leads [list [expr {[lindex $leads 0] + [lindex $corrections 0]}] [expr {[lindex $leads 1] + [lindex $corrections 1]}]]
        set score [tap_score $leads $offset $window $fast_floor]
        incr tried
        if {[score_better $score [lindex $best 0]]} {
          set best [list $score $out $master $leads]
        }
      }
    }
    lassign $best score net master leads
    [$tap_inst findITerm A] disconnect
    [$tap_inst findITerm A] connect $net
    replace_cell $tap $master
    estimate_parasitics -placement
    dict set touched [$net getName] $net
    dict set touched [$start_net getName] $start_net
    puts "Clock ECO: $tap_name on [$net getName] through [get_property $master name] after $tried tries, lead [ps [lindex $leads 0]] ps SS, [ps [lindex $leads 1]] ps FF (estimated)"
    if {[lindex $score 0] != 0} {
      puts "Clock ECO: warning, no tap puts $clock_name_pin in the window"
    }
  }
}

# Legalize only the new and resized cells, then route what they touch
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
puts "Clock ECO: [llength $added] cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Route the changed nets at the default rule
# The tree builder gave its upper nets double spacing. Routed again through
# the finished partition at that rule, one of them left 228 spacing
# violations on M1 and M2 after the first pass, and 204 after the second.
set cleared 0
dict for {name net} $touched {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Clock ECO: $cleared of the nets lose the tree's double-spacing rule"
puts "Clock ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt

# Where the level asks for it, every signal net is routed again from its
# guide, as in the hold ECO. On clean-3 the detailed route with only the
# touched nets unrouted stopped 3.5 minutes in (DRT-1231, no access point on
# u_rx/u_ebuf/entries[2].data[133]'s scan enable, a net that was not touched).
if {[env_var_equals ECO_REROUTE_ALL 1]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "Clock ECO: wires of all $rerouted routed signal nets taken up, to route again from their guides"
}
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_clock.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "Clock ECO: the design has unrouted nets"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
