# SRAM clock taps, refined one SRAM at a time
#
# Sourced after sram_clock.tcl where SRAM_CLOCK_REFINE is 1. The joint search
# there picks taps among the tree's own buffers on the SRAM's root net, with
# every SRAM moving at once. At the top, where sixteen SRAMs share a tree of a
# few leaf buffers and long latency-balancing chains, it left leads from -33
# to 161 ps. Here each SRAM in turn, worst first and with the others held,
# tries the taps that a delay model predicts best among every buffer of the
# ungated tree within reach, and the model is corrected after each try by what
# the timer measured.

set block [ord::get_db_block]
set offset [expr {$::env(SRAM_CLOCK_OFFSET_PS) * 1e-12}]
set window [expr {$::env(SRAM_CLOCK_WINDOW_PS) * 1e-12}]
set reach [expr {$::env(SRAM_CLOCK_REACH_UM) * 1000}]
set max_tries $::env(SRAM_CLOCK_TRIES)
set fast_floor [expr {$::env(SRAM_CLOCK_FAST_MIN_PS) * 1e-12}]
set masters [lmap name $::env(SRAM_CLOCK_BUFFERS) {[ord::get_db] findMaster $name}]

# Late clock arrival at a pin and corner, in seconds. Reading a pin's arrival
# property brings arrivals up to date without the required times, which
# takes a third of the time of a full timing update at the top.
proc tap_arrival {name {corner slow}} {
  set pin [sta::find_pin $name]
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
  return $late
}

proc tap_mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set arrival [tap_arrival $pin $corner]
    if {$arrival eq ""} {
      error "SRAM clock refine: no clock arrives at $pin"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock port that feeds a buffer through buffers only, or nothing behind a
# clock gate, so that a tap never takes a gated clock or another clock
proc sram_tap_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {return ""}
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {set driver [$iterm getInst]}
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {return ""}
    set inst $driver
  }
  return ""
}

# Score of a measured lead: in the window, the larger lead at FF is better;
# outside it, the smaller error at SS
proc sram_tap_score {lead fast_lead offset window} {
  set error [expr {abs($lead - $offset)}]
  if {$error <= $window} {
    return [list 0 [expr {-$fast_lead}]]
  }
  return [list 1 $error]
}

proc sram_tap_better {a b} {
  if {$b eq ""} {return 1}
  if {[lindex $a 0] != [lindex $b 0]} {return [expr {[lindex $a 0] < [lindex $b 0]}]}
  return [expr {[lindex $a 1] < [lindex $b 1]}]
}

# Candidate drivers: every buffer of the ungated tree with a clock arrival
set taps {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_tap_* [$inst getName]]} {
    lappend taps $inst
  }
}
set candidates {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_tap_* [$inst getName]]} continue
  if {[string match clock_trunk_* [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  set source [sram_tap_source $inst]
  if {$source eq ""} continue
  set arrival [tap_arrival [$inst getName]/Y]
  if {$arrival eq ""} continue
  lassign [$out getAvgXY] - x y
  lappend candidates [list [$inst getName]/Y [$out getNet] $x $y $arrival $source]
}
puts "SRAM clock refine: [llength $candidates] ungated tree buffers as candidates for [llength $taps] taps"

# Delay from a tap's driver to its SRAM, fitted for each master as a line
# in the wire length from all that was measured, drawn towards a prior slope
proc tap_model {observations slope} {
  set count [llength $observations]
  if {!$count} {return ""}
  set mean_x 0.0
  set mean_d 0.0
  foreach point $observations {
    lassign $point x d
    set mean_x [expr {$mean_x + $x / $count}]
    set mean_d [expr {$mean_d + $d / $count}]
  }
  set sxx 0.0
  set sxd 0.0
  foreach point $observations {
    lassign $point x d
    set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
    set sxd [expr {$sxd + ($x - $mean_x) * ($d - $mean_d)}]
  }
  set weight 2000.0
  set fitted [expr {($sxd + $weight * $slope) / ($sxx + $weight)}]
  return [list [expr {$mean_d - $fitted * $mean_x}] $fitted]
}

proc tap_predict {models slopes master distance} {
  set model [dict get $models $master]
  if {$model eq ""} {
    set intercepts {}
    dict for {name other} $models {
      if {$other ne ""} {lappend intercepts [lindex $other 0]}
    }
    set intercept [expr {[llength $intercepts] ? [tcl::mathop::+ {*}$intercepts] / [llength $intercepts] : 20.0}]
    set model [list $intercept [dict get $slopes $master]]
  }
  return [expr {[lindex $model 0] + [lindex $model 1] * $distance}]
}

# Prior slopes in ps/um, steeper for the weaker buffers
set slopes [dict create]
set observations [dict create]
foreach master $masters {
  set drive 4.0
  regexp {x(\d+)} [$master getName] - drive
  dict set slopes [$master getName] [expr {min(1.2, 2.0 / $drive)}]
  dict set observations [$master getName] {}
}

proc tap_distance {iterm x y} {
  lassign [$iterm getAvgXY] - dx dy
  return [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
}

# Each tap's SRAM, with the joint search's result as the first observations
set states {}
foreach tap $taps {
  set sram ""
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      set sram [$iterm getInst]
    }
  }
  if {$sram eq ""} {
    error "SRAM clock refine: tap [$tap getName] drives no SRAM"
  }
  set name [$sram getName]
  set launch [launch_registers $sram]
  lassign [[$tap findITerm A] getAvgXY] - tx ty
  set driver ""
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {set driver $iterm}
  }
  set source [sram_tap_source [$driver getInst]]
  if {$source eq ""} {
    error "SRAM clock refine: the tap of $name is not fed from a clock port through buffers"
  }
  set delay [expr {([tap_arrival $name/clk] - [tap_arrival [[$driver getInst] getName]/Y]) * 1e12}]
  dict lappend observations [[$tap getMaster] getName] [list [tap_distance $driver $tx $ty] $delay]
  set lead [expr {[tap_mean_arrival $launch slow] - [tap_arrival $name/clk]}]
  lappend states [dict create tap $tap name $name launch $launch x $tx y $ty source $source \
    error [expr {abs($lead - $offset)}]]
}

# Worst first
set states [lsort -decreasing -command {apply {{a b} {
  expr {[dict get $a error] < [dict get $b error] ? -1 : ([dict get $a error] > [dict get $b error] ? 1 : 0)}
}}} $states]

# A second pass takes again each SRAM that the later taps moved out of the
# window, since a tap loads the nets that the other SRAMs and their launching
# registers hang from
for {set pass 0} {$pass < 2} {incr pass} {
  foreach state $states {
    set tap [dict get $state tap]
    set name [dict get $state name]
    set launch [dict get $state launch]
    set slow_launch [tap_mean_arrival $launch slow]
    set fast_launch [tap_mean_arrival $launch fast]
    set target [expr {($slow_launch - $offset) * 1e12}]

    # The tap as it stands
    set held_net [[$tap findITerm A] getNet]
    set held_master [$tap getMaster]
    set lead [expr {$slow_launch - [tap_arrival $name/clk]}]
    set fast_lead [expr {$fast_launch - [tap_arrival $name/clk fast]}]
    set best [list [sram_tap_score $lead $fast_lead $offset $window] $held_net $held_master $lead $fast_lead]
    set start_lead $lead
    if {$pass > 0 && [lindex $best 0 0] == 0 && $fast_lead >= $fast_floor} continue

    # Leave the nets of the other taps alone
    set taken [dict create]
    foreach other $taps {
      if {$other ne $tap} {
        dict set taken [[[$other findITerm A] getNet] getName] 1
      }
    }

    set bias 0.0
    set residuals {}
    set tried [dict create]
    for {set try 0} {$try < $max_tries} {incr try} {
      # Pick the untried tap that the models put nearest the target
      set models [dict create]
      foreach master $masters {
        dict set models [$master getName] [tap_model [dict get $observations [$master getName]] [dict get $slopes [$master getName]]]
      }
      set pick ""
      set pick_error ""
      foreach candidate $candidates {
        lassign $candidate driver net x y arrival source
        if {$source ne [dict get $state source]} continue
        if {[dict exists $taken [$net getName]]} continue
        set distance [expr {(abs($x - [dict get $state x]) + abs($y - [dict get $state y])) / 1000.0}]
        if {$distance * 1000 > $reach} continue
        foreach master $masters {
          if {[dict exists $tried "$driver [$master getName]"]} continue
          set predicted [expr {$arrival * 1e12 + [tap_predict $models $slopes [$master getName] $distance] + $bias}]
          set error [expr {abs($predicted - $target)}]
          if {$pick eq "" || $error < $pick_error} {
            set pick [list $predicted $driver $net $master $distance]
            set pick_error $error
          }
        }
      }
      if {$pick eq ""} break
      lassign $pick predicted driver net master distance
      dict set tried "$driver [$master getName]" 1

      # Measure it
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      $tap swapMaster $master
      estimate_parasitics -placement
      set arrival [tap_arrival $name/clk]
      if {$arrival eq ""} {
        error "SRAM clock refine: no clock arrives at $name/clk from $driver"
      }
      set driver_arrival [tap_arrival $driver]

      # Take the launching registers again, since a tap high in the tree
      # delays them too
      set slow_launch [tap_mean_arrival $launch slow]
      set fast_launch [tap_mean_arrival $launch fast]
      set target [expr {($slow_launch - $offset) * 1e12}]
      set delay [expr {($arrival - $driver_arrival) * 1e12}]
      set model_delay [tap_predict $models $slopes [$master getName] $distance]
      dict lappend observations [$master getName] [list $distance $delay]
      lappend residuals [expr {$arrival * 1e12 - ($predicted - $bias)}]
      set bias [expr {[tcl::mathop::+ {*}$residuals] / [llength $residuals] / 2.0}]
      set lead [expr {$slow_launch - $arrival}]
      set fast_lead [expr {$fast_launch - [tap_arrival $name/clk fast]}]
      set score [sram_tap_score $lead $fast_lead $offset $window]
      puts [format "SRAM clock refine: %s try %d on %s through %s at %.0f um, delay %.1f ps for %.1f modelled, ahead by %s ps at SS and %s ps at FF" \
        $name [expr {$try + 1}] $driver [$master getName] $distance $delay $model_delay [ps $lead] [ps $fast_lead]]
      if {[sram_tap_better $score [lindex $best 0]]} {
        set best [list $score $net $master $lead $fast_lead]
      }

      # Stop at the first tap in the window that leads enough at FF
      if {[lindex $score 0] == 0 && $fast_lead >= $fast_floor} break
    }

    # Keep the best
    lassign $best score net master lead fast_lead
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap swapMaster $master
    estimate_parasitics -placement
    puts "SRAM clock refine: pass [expr {$pass + 1}], $name from [ps $start_lead] to [ps $lead] ps at SS ([ps $fast_lead] ps at FF) on [$net getName] through [$master getName], [dict size $tried] tries"
  }
}

# Every lead as it now stands, after the last tap moved
foreach state $states {
  set name [dict get $state name]
  set launch [dict get $state launch]
  set slow_lead [expr {[tap_mean_arrival $launch slow] - [tap_arrival $name/clk]}]
  set fast_lead [expr {[tap_mean_arrival $launch fast] - [tap_arrival $name/clk fast]}]
  set tap [dict get $state tap]
  puts "SRAM clock: $name on [[[$tap findITerm A] getNet] getName] through [[$tap getMaster] getName], ahead by [ps $slow_lead] ps at SS and [ps $fast_lead] ps at FF"
}
