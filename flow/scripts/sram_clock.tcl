# SRAM clock taps

set block [ord::get_db_block]
set sram_offset [expr {$::env(SRAM_CLOCK_OFFSET_PS) * 1e-12}]
set window [expr {$::env(SRAM_CLOCK_WINDOW_PS) * 1e-12}]
set tap_masters [lmap name $::env(SRAM_CLOCK_BUFFERS) {[ord::get_db] findMaster $name}]
set tap_master [lindex $tap_masters 0]

# Late clock arrival at a pin, in seconds
proc clock_arrival {name {corner slow}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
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

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Clock pins of the registers in the fan-in of an instance's inputs
proc launch_registers {inst} {
  set found {}
  set visited {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^(SDF|DFF|ASYNC)} [[$driver getMaster] getName]]} {
        lappend found "[$driver getName]/CLK"
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Mean late clock arrival over pins at a corner
proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      error "SRAM clock: no clock arrives at $pin"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim each SRAM ahead of the registers that drive it
set srams {}
foreach entry $::sram_clocks {
  lassign $entry name root
  set sram [$block findInst $name]
  set launch [launch_registers $sram]
  if {![llength $launch]} {
    error "SRAM clock: no register drives $name"
  }
  set slow_launch [mean_arrival $launch slow]
  set fast_launch [mean_arrival $launch fast]

  # Tap candidates: the tree's own buffers on the SRAM's root net
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*_$root" [$inst getName]]} continue
    set driver [$inst getName]/Y
    set arrival [clock_arrival $driver]
    if {$arrival ne ""} {
      lappend candidates [list $driver [[$inst findITerm Y] getNet] $arrival]
    }
  }
  if {![llength $candidates]} {
    error "SRAM clock: no tree buffer on $root"
  }

  # Place a tap buffer beside the clock pin
  set x [expr {[[$sram getBBox] xMin] - 3000}]
  set y [[[$sram findITerm clk] getBBox] yMin]
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_[llength $srams]"]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "[$tap getName]_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$sram findITerm clk] connect $tap_net

  puts "SRAM clock: $name, [llength $launch] launching registers at [ps $slow_launch] ps (SS) and [ps $fast_launch] ps (FF)"
  lappend srams [dict create name $name tap $tap launch $launch target [expr {$slow_launch - $sram_offset}] \
    candidates $candidates delay 20e-12 best {}]
}

# Try taps in rounds, all SRAMs at once, each tap chosen by the delay that
# the last round showed, and trim each with the buffer's size. Within the
# window at SS, the tap that leads most at FF wins, since wire delay, which
# the corners share, eats the lead at FF.
for {set round 0} {$round < 4} {incr round} {
  set trying {}
  foreach sram $srams {
    set candidates [dict get $sram candidates]
    if {![llength $candidates]} {
      lappend trying {}
      continue
    }
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      list [expr {abs([lindex $candidate 2] + [dict get $sram delay] - [dict get $sram target])}] {*}$candidate
    }]]
    lassign [lindex $ranked 0] - driver net arrival
    [[dict get $sram tap] findITerm A] connect $net
    lappend trying [list $driver $net $arrival]
  }
  foreach master $tap_masters {
    foreach sram $srams {
      [dict get $sram tap] swapMaster $master
    }
    estimate_parasitics -placement
    set updated {}
    foreach sram $srams tried $trying {
      if {$tried ne ""} {
        lassign $tried driver net tap_arrival
        set arrival [clock_arrival [dict get $sram name]/clk]
        if {$arrival eq ""} {
          error "SRAM clock: no clock arrives at [dict get $sram name]/clk from $driver"
        }
        # Measure the lead against the registers as they now stand, since a
        # tap on an upper net delays the registers below it too
        set lead [expr {[mean_arrival [dict get $sram launch] slow] - $arrival}]
        set error [expr {abs($lead - $sram_offset)}]
        if {$error <= $window} {
          set fast_lead [expr {[mean_arrival [dict get $sram launch] fast] - [clock_arrival [dict get $sram name]/clk fast]}]
          set error [expr {-$fast_lead}]
        }
        set best [dict get $sram best]
        if {$best eq "" || $error < [lindex $best 0]} {
          dict set sram best [list $error $driver $net $master]
        }
        if {$master eq $tap_master} {
          dict set sram delay [expr {$arrival - $tap_arrival}]
        }
      }
      lappend updated $sram
    }
    set srams $updated
  }
  set updated {}
  foreach sram $srams tried $trying {
    [dict get $sram tap] swapMaster $tap_master
    if {$tried ne ""} {
      [[dict get $sram tap] findITerm A] disconnect
      set driver [lindex $tried 0]
      dict set sram candidates [lmap candidate [dict get $sram candidates] {
        if {[lindex $candidate 0] eq $driver} continue
        set candidate
      }]
    }
    lappend updated $sram
  }
  set srams $updated
}

# Keep each SRAM's best tap
foreach sram $srams {
  lassign [dict get $sram best] - driver net master
  [dict get $sram tap] swapMaster $master
  [[dict get $sram tap] findITerm A] connect $net
}
estimate_parasitics -placement
foreach sram $srams {
  lassign [dict get $sram best] - driver net master
  set name [dict get $sram name]
  set slow_lead [expr {[mean_arrival [dict get $sram launch] slow] - [clock_arrival $name/clk]}]
  set fast_lead [expr {[mean_arrival [dict get $sram launch] fast] - [clock_arrival $name/clk fast]}]
  puts "SRAM clock: $name on $driver through [$master getName], ahead by [ps $slow_lead] ps at SS and [ps $fast_lead] ps at FF"
}
