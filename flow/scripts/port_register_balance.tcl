# Port register clock balance on a routed level

# The level's port registers on a clock (those whose data comes from an input
# port or whose output reaches an output port) must see the clock within a
# window of the mean arrival of all its registers at every corner. On
# top-route-5 after routing, the reset stages' held_n registers stood 51.3 ps
# ahead of that mean at FF (the reset feed is a chain of BUFx2 stages, which
# speed up more from SS to FF than the wire-heavy trunk into the partitions),
# and one scan-out register of u_band/u_copy5 stood 49.0 ps behind it at SS.
#
# Here, on the parasitics of the routed wires:
# - a leaf whose port registers all stand early gets delay buffers ahead of
#   its driver, one at a time, while the farthest of them from the mean over
#   both corners comes nearer;
# - a port register that stands late is moved onto whichever clock net of its
#   gating domain brings it nearest the mean over both corners: a nearby
#   register's, or one of the nets above its own leaf buffer, measured at
#   that buffer's input (on top-route-5 every leaf within 30 um of the late
#   scan-out register stood as late as its own).
# The arrival of a pin is the midpoint between its early and late clock
# arrival at the corner. Nets whose pins changed are listed in
# ::port_balance_nets for the ECO to route again.
#
# PORT_BALANCE_CLOCK     clock whose port registers are balanced
# PORT_BALANCE_WINDOW_PS distance from the mean that is left alone
# PORT_BALANCE_RADIUS_UM how far a late register may look for a new clock net
# CLOCK_TRUNK_DELAY_BUFFER  master of the delay buffers
#
# A hook runs in its caller's scope, so every variable here starts with pbal_.
set pbal_block [ord::get_db_block]
set pbal_clock $::env(PORT_BALANCE_CLOCK)
set ::pbal_clock_name $pbal_clock
set pbal_window [expr {$::env(PORT_BALANCE_WINDOW_PS) * 1e-12}]
set pbal_radius [expr {round($::env(PORT_BALANCE_RADIUS_UM) * 1000)}]
set pbal_delay_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DELAY_BUFFER)]
if {$pbal_delay_master eq "NULL"} {
  error "Port balance: no master $::env(CLOCK_TRUNK_DELAY_BUFFER)"
}
set ::port_balance_nets {}

proc pbal_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Midpoint between the early and late rising arrival of a clock at a pin
proc pbal_arrival {pin clock corner} {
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

# Arrivals of every register clock pin on the clock, and their mean, at each
# corner; only the clock network is searched again
proc pbal_arrivals {clock} {
  report_clock_latency -clocks $clock > /dev/null
  set found {}
  foreach corner {slow fast} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [pbal_arrival $pin $clock $corner]
      if {$arrival eq ""} continue
      dict set found $corner [get_full_name $pin] $arrival
      dict set ::pbal_pins [get_full_name $pin] $pin
      set total [expr {$total + $arrival}]
      incr count
    }
    if {!$count} {
      error "Port balance: no register sees $clock at the $corner corner"
    }
    dict set found $corner mean [expr {$total / $count}]
  }
  return $found
}

# Farthest distance of some pins from the mean over both corners, signed
proc pbal_worst {arrivals names} {
  set worst 0.0
  foreach corner {slow fast} {
    set mean [dict get $arrivals $corner mean]
    foreach name $names {
      set offset [expr {[dict get $arrivals $corner $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

proc pbal_report {arrivals names label} {
  foreach corner {slow fast} {
    set mean [dict get $arrivals $corner mean]
    set far 0.0
    set far_name ""
    foreach name $names {
      set offset [expr {[dict get $arrivals $corner $name] - $mean}]
      if {abs($offset) >= abs($far)} {
        set far $offset
        set far_name $name
      }
    }
    puts "Port balance: $label, $corner corner, mean [pbal_ps $mean] ps, farthest [pbal_ps $far] ps at $far_name"
  }
}

# Driver instance of a net
proc pbal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The first instance above a net that is not a buffer or inverter (a clock
# gate), or "port" at the clock's input: the net's gating domain
proc pbal_domain {net} {
  while {1} {
    set driver [pbal_driver $net]
    if {$driver eq "NULL"} {
      return port
    }
    if {![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      error "Port balance: [$driver getName] has no input net"
    }
  }
}

# The database pin of a register clock pin named as the timer names it
proc pbal_iterm {name} {
  return [sta::sta_to_db_pin [dict get $::pbal_pins $name]]
}

# The port registers: a data input fed from an input port, or an output that
# reaches an output port (a scan chain's first register counts, its scan
# input being a port); the partitions' own port registers are timed inside
# them, and asynchronous resets, the scan enable and test_mode are left out
set ::pbal_pins {}
set pbal_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk|pclk|scan_en|test_mode)} $name]} continue
  lappend pbal_inputs $port
}
set pbal_cells {}
foreach pin [get_fanout -from $pbal_inputs -flat -endpoints_only] {
  if {[get_property $pin lib_pin_name] in {D SI}} {
    dict set pbal_cells [get_full_name [$pin instance]] 1
  }
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set pbal_cells [get_full_name $cell] 1
}
set pbal_arrivals [pbal_arrivals $pbal_clock]
set pbal_ports {}
foreach pin [all_registers -clock $pbal_clock -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $pbal_cells [get_full_name [$pin instance]]] && \
      [dict exists $pbal_arrivals slow $name] && \
      ![[[[pbal_iterm $name] getInst] getMaster] isBlock]} {
    lappend pbal_ports $name
  }
}
if {![llength $pbal_ports]} {
  error "Port balance: no port register on $pbal_clock"
}
puts "Port balance: [llength $pbal_ports] port registers on $pbal_clock: [lsort $pbal_ports]"
pbal_report $pbal_arrivals $pbal_ports "as routed"

# Early leaves: delay buffers ahead of the driver
set pbal_leaves {}
foreach name $pbal_ports {
  set net [[pbal_iterm $name] getNet]
  dict lappend pbal_leaves [$net getName] $name
}
set pbal_count 0
foreach inst [$pbal_block getInsts] {
  if {[regexp {^port_balance_(\d+)$} [$inst getName] -> index]} {
    set pbal_count [expr {max($pbal_count, $index + 1)}]
  }
}
dict for {pbal_net_name pbal_names} $pbal_leaves {
  set pbal_early 1
  foreach corner {slow fast} {
    foreach name $pbal_names {
      if {[dict get $pbal_arrivals $corner $name] >= [dict get $pbal_arrivals $corner mean]} {
        set pbal_early 0
      }
    }
  }
  set pbal_worst [pbal_worst $pbal_arrivals $pbal_names]
  if {!$pbal_early || abs($pbal_worst) <= $pbal_window} continue
  set pbal_leaf [pbal_driver [$pbal_block findNet $pbal_net_name]]
  if {$pbal_leaf eq "NULL" || ![string match BUF* [[$pbal_leaf getMaster] getName]]} {
    error "Port balance: the early leaf $pbal_net_name has no buffer as its driver"
  }
  lassign [$pbal_leaf getLocation] pbal_x pbal_y
  # The trunk holds its nets and buffers from repair; they are freed while
  # the stages go in, and the stages' nets are held with them at the end
  set pbal_input [[$pbal_leaf findITerm A] getNet]
  set pbal_held [list [$pbal_leaf isDoNotTouch] [$pbal_input isDoNotTouch]]
  $pbal_leaf setDoNotTouch 0
  $pbal_input setDoNotTouch 0
  set pbal_stages {}
  while {[llength $pbal_stages] < 8} {
    set pbal_input [[$pbal_leaf findITerm A] getNet]
    set pbal_output [odb::dbNet_create $pbal_block port_balance_net_$pbal_count]
    $pbal_output setSigType CLOCK
    set pbal_stage [odb::dbInst_create $pbal_block $pbal_delay_master port_balance_$pbal_count]
    incr pbal_count
    $pbal_stage setLocation [expr {$pbal_x - (1 + [llength $pbal_stages]) * 1080}] $pbal_y
    $pbal_stage setPlacementStatus PLACED
    [$pbal_leaf findITerm A] connect $pbal_output
    [$pbal_stage findITerm A] connect $pbal_input
    [$pbal_stage findITerm Y] connect $pbal_output
    lappend pbal_stages $pbal_stage
    set pbal_arrivals [pbal_arrivals $pbal_clock]
    set pbal_now [pbal_worst $pbal_arrivals $pbal_names]
    puts "Port balance: [$pbal_leaf getName] after [llength $pbal_stages] delay stages, farthest [pbal_ps $pbal_now] ps (was [pbal_ps $pbal_worst] ps)"
    if {abs($pbal_now) >= abs($pbal_worst)} {
      # The last stage went too far: take it out again
      [$pbal_leaf findITerm A] connect $pbal_input
      odb::dbInst_destroy $pbal_stage
      odb::dbNet_destroy $pbal_output
      set pbal_stages [lrange $pbal_stages 0 end-1]
      set pbal_arrivals [pbal_arrivals $pbal_clock]
      break
    }
    set pbal_worst $pbal_now
    if {abs($pbal_now) <= $pbal_window} break
  }
  puts "Port balance: [llength $pbal_stages] delay stages ahead of [$pbal_leaf getName]"
  foreach stage $pbal_stages {
    foreach iterm [$stage getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::port_balance_nets [$net getName] $net
        $net setDoNotTouch [lindex $pbal_held 1]
      }
    }
  }
  $pbal_leaf setDoNotTouch [lindex $pbal_held 0]
  [[$pbal_leaf findITerm A] getNet] setDoNotTouch [lindex $pbal_held 1]
}

# Late registers: onto a nearby clock net of the same gating domain
set pbal_moved 0
foreach pbal_name $pbal_ports {
  set pbal_offsets [lmap corner {slow fast} {
    expr {[dict get $pbal_arrivals $corner $pbal_name] - [dict get $pbal_arrivals $corner mean]}
  }]
  set pbal_own [pbal_worst $pbal_arrivals [list $pbal_name]]
  if {$pbal_own <= $pbal_window} continue
  set pbal_iterm [pbal_iterm $pbal_name]
  set pbal_inst [$pbal_iterm getInst]
  set pbal_old [$pbal_iterm getNet]
  set pbal_own_domain [pbal_domain $pbal_old]
  lassign [$pbal_inst getLocation] pbal_x pbal_y
  set pbal_best ""
  set pbal_best_worst $pbal_own
  set pbal_seen [dict create [$pbal_old getName] 1]
  foreach other [dict keys [dict get $pbal_arrivals slow]] {
    if {$other eq "mean"} continue
    set other_iterm [pbal_iterm $other]
    lassign [[$other_iterm getInst] getLocation] other_x other_y
    if {abs($other_x - $pbal_x) + abs($other_y - $pbal_y) > $pbal_radius} continue
    set other_net [$other_iterm getNet]
    if {[dict exists $pbal_seen [$other_net getName]]} continue
    dict set pbal_seen [$other_net getName] 1
    if {[pbal_domain $other_net] ne $pbal_own_domain} continue
    set other_worst [pbal_worst $pbal_arrivals [list $other]]
    if {abs($other_worst) < abs($pbal_best_worst)} {
      set pbal_best $other_net
      set pbal_best_worst $other_worst
    }
  }
  # The nets above its own leaf, up to three buffers up
  set pbal_up $pbal_old
  for {set level 0} {$level < 3} {incr level} {
    set pbal_up_driver [pbal_driver $pbal_up]
    if {$pbal_up_driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$pbal_up_driver getMaster] getName]]} break
    set pbal_up_pin [sta::find_pin "[$pbal_up_driver getName]/A"]
    if {$pbal_up_pin eq "NULL" || $pbal_up_pin eq ""} {
      error "Port balance: the timer has no pin [$pbal_up_driver getName]/A"
    }
    set pbal_up [[$pbal_up_driver findITerm A] getNet]
    set pbal_up_worst 0.0
    foreach corner {slow fast} {
      set arrival [pbal_arrival $pbal_up_pin $::pbal_clock_name $corner]
      if {$arrival eq ""} {
        error "Port balance: no clock at [$pbal_up_driver getName]/A at the $corner corner"
      }
      set offset [expr {$arrival - [dict get $pbal_arrivals $corner mean]}]
      if {abs($offset) > abs($pbal_up_worst)} {
        set pbal_up_worst $offset
      }
    }
    puts "Port balance: $pbal_name: [$pbal_up getName] above [$pbal_up_driver getName] at [pbal_ps $pbal_up_worst] ps"
    if {abs($pbal_up_worst) < abs($pbal_best_worst)} {
      set pbal_best $pbal_up
      set pbal_best_worst $pbal_up_worst
    }
  }
  if {$pbal_best eq ""} {
    puts "Port balance: $pbal_name is [pbal_ps $pbal_own] ps late and no clock net within $::env(PORT_BALANCE_RADIUS_UM) um of its domain $pbal_own_domain is nearer the mean"
    continue
  }
  puts "Port balance: $pbal_name, [pbal_ps $pbal_own] ps late, from [$pbal_old getName] to [$pbal_best getName] (its register [pbal_ps $pbal_best_worst] ps)"
  set pbal_held [list [$pbal_old isDoNotTouch] [$pbal_best isDoNotTouch]]
  $pbal_old setDoNotTouch 0
  $pbal_best setDoNotTouch 0
  $pbal_iterm connect $pbal_best
  $pbal_old setDoNotTouch [lindex $pbal_held 0]
  $pbal_best setDoNotTouch [lindex $pbal_held 1]
  dict set ::port_balance_nets [$pbal_old getName] $pbal_old
  dict set ::port_balance_nets [$pbal_best getName] $pbal_best
  incr pbal_moved
}
if {$pbal_moved} {
  set pbal_arrivals [pbal_arrivals $pbal_clock]
}
pbal_report $pbal_arrivals $pbal_ports "balanced"
puts "Port balance: [dict size $::port_balance_nets] clock nets changed"
