# Port register clock balance

# Leaf buffers whose port registers are clocked late are taken off their
# branch and given a driver of their own beside them, hung on whichever tap
# of the same ungated tree brings the port registers closest to their mean at
# both corners. The leaf nets and the registers on them stay as built.
set block [ord::get_db_block]
set clock_name $::env(PORT_CLOCK_NAME)
set late_limit [expr {$::env(PORT_CLOCK_LATE_PS) * 1e-12}]
set buffer_masters [lmap name $::env(CTS_BUF_LIST) {[ord::get_db] findMaster $name}]

# Clock latency at a pin and corner, midway between early and late
proc port_clock_latency {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Latency of every pin at each corner, and the mean of each corner
# Only the clock network is searched, which report_clock_latency does, since
# a full timing update takes several seconds on this partition.
proc port_clock_latencies {pins clock} {
  report_clock_latency -clocks $clock > /dev/null
  set found {}
  foreach corner {slow fast} {
    set total 0.0
    foreach pin $pins {
      set latency [port_clock_latency $pin $clock $corner]
      if {$latency eq ""} {
        error "Port clock: no $clock edge reaches [get_full_name $pin] at the $corner corner"
      }
      dict set found $corner [get_full_name $pin] $latency
      set total [expr {$total + $latency}]
    }
    dict set found $corner mean [expr {$total / [llength $pins]}]
  }
  return $found
}

# Largest distance of a port register from the mean, over both corners
proc port_clock_spread {pins clock} {
  set latencies [port_clock_latencies $pins $clock]
  set worst 0.0
  foreach corner {slow fast} {
    set mean [dict get $latencies $corner mean]
    foreach pin $pins {
      set distance [expr {abs([dict get $latencies $corner [get_full_name $pin]] - $mean)}]
      set worst [expr {max($worst, $distance)}]
    }
  }
  return $worst
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Report the spread at each corner
proc port_clock_report {pins clock stage} {
  set latencies [port_clock_latencies $pins $clock]
  foreach corner {slow fast} {
    set mean [dict get $latencies $corner mean]
    set worst 0.0
    set name ""
    foreach pin $pins {
      set distance [expr {abs([dict get $latencies $corner [get_full_name $pin]] - $mean)}]
      if {$distance > $worst} {
        set worst $distance
        set name [get_full_name $pin]
      }
    }
    puts "Port clock: $stage, $corner corner, mean [ps $mean] ps, farthest [ps $worst] ps at $name"
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the port registers on the clock
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|rst|scan|test)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan} [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
set port_pins {}
report_clock_latency -clocks $clock_name > /dev/null
foreach pin [all_registers -clock_pins] {
  if {[dict exists $port_cells [get_full_name [$pin instance]]] && \
      [port_clock_latency $pin $clock_name slow] ne ""} {
    lappend port_pins $pin
  }
}
if {![llength $port_pins]} {
  error "Port clock: no port register on $clock_name"
}
puts "Port clock: [llength $port_pins] port registers on $clock_name"
port_clock_report $port_pins $clock_name "as built"

# Group the port registers by leaf buffer of the ungated tree
set leaves {}
foreach pin $port_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "NULL" || ![string match clkbuf_* [$leaf getName]]} continue
  set gated 0
  set upper $leaf
  while {$upper ne "NULL"} {
    if {![string match BUF* [[$upper getMaster] getName]]} {
      set gated 1
      break
    }
    set input [[$upper findITerm A] getNet]
    set upper "NULL"
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
  }
  if {!$gated} {
    dict lappend leaves [$leaf getName] $pin
  }
}

# Pick the leaves that are late at either corner, by branch
set latencies [port_clock_latencies $port_pins $clock_name]
set branches {}
dict for {name pins} $leaves {
  set late 0
  foreach corner {slow fast} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [dict get $latencies $corner [get_full_name $pin]]}]
    }
    set offset [expr {$total / [llength $pins] - [dict get $latencies $corner mean]}]
    if {$offset > $late_limit} {
      set late 1
    }
  }
  if {$late} {
    set leaf [$block findInst $name]
    dict lappend branches [[[$leaf findITerm A] getNet] getName] $leaf
  }
}
if {![dict size $branches]} {
  puts "Port clock: no leaf is more than $::env(PORT_CLOCK_LATE_PS) ps late"
  return
}

# Give each branch's late leaves a driver at their centre
set drivers {}
dict for {branch late} $branches {
  set x 0
  set y 0
  foreach leaf $late {
    lassign [$leaf getLocation] leaf_x leaf_y
    incr x $leaf_x
    incr y $leaf_y
  }
  set driver [odb::dbInst_create $block [lindex $buffer_masters 0] "port_clock_buffer_[dict size $drivers]"]
  $driver setLocation [expr {$x / [llength $late]}] [expr {$y / [llength $late]}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$driver getName]_net"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$driver findITerm A] connect [$block findNet $branch]
  foreach leaf $late {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
  }

  # Taps: the branch net and every tree net above it
  set taps {}
  set tap [$block findNet $branch]
  while {$tap ne "NULL"} {
    set source "NULL"
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![string match clkbuf_* [$source getName]]} break
    lappend taps $tap
    set tap [[$source findITerm A] getNet]
  }
  puts "Port clock: [llength $late] leaves of $branch on [$driver getName], [llength $taps] taps to try"
  dict set drivers [$driver getName] $taps
}

# Hang every driver on the tap the given number of levels above its branch
proc port_clock_hang {drivers level master} {
  dict for {name taps} $drivers {
    set driver [[ord::get_db_block] findInst $name]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [lindex $taps [expr {min($level, [llength $taps] - 1)}]]
    $driver swapMaster $master
  }
}

# Move all drivers together first, the same number of levels up and the same
# size, since a driver moved alone shifts the mean against the others and
# shows no gain while their registers are the farthest
set levels [tcl::mathfunc::max {*}[lmap taps [dict values $drivers] {llength $taps}]]
set best ""
for {set level 0} {$level < $levels} {incr level} {
  foreach master $buffer_masters {
    port_clock_hang $drivers $level $master
    estimate_parasitics -placement
    set spread [port_clock_spread $port_pins $clock_name]
    if {$best eq "" || $spread < [lindex $best 0]} {
      set best [list $spread $level $master]
    }
  }
}
lassign $best spread level master
port_clock_hang $drivers $level $master
puts "Port clock: all drivers $level levels above their branch through [$master getName], farthest [ps $spread] ps"

# Then try every tap and size for each driver alone, and keep the best,
# which may be its present tap
dict for {name taps} $drivers {
  set driver [$block findInst $name]
  estimate_parasitics -placement
  set best [list [port_clock_spread $port_pins $clock_name] [[$driver findITerm A] getNet] [$driver getMaster]]
  foreach tap $taps {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tap
    foreach master $buffer_masters {
      $driver swapMaster $master
      estimate_parasitics -placement
      set spread [port_clock_spread $port_pins $clock_name]
      if {$spread < [lindex $best 0]} {
        set best [list $spread $tap $master]
      }
    }
  }
  lassign $best spread tap master
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $tap
  $driver swapMaster $master
  puts "Port clock: $name on [$tap getName] through [$master getName], farthest [ps $spread] ps"
}
estimate_parasitics -placement
port_clock_report $port_pins $clock_name "balanced"
