# Clock slew at the registers of a routed level

# The specification's clock slew limit holds at every register clock pin.
# repair_design leaves clock nets alone, so a register that the port balance
# moved onto a net above its leaf buffer keeps that net's far-end slew: on
# top-route-5 after its first routed ECO, u_band/u_copy5/rd_frame[1] sat on
# the net into its leaf buffer, about 90 um of wire from that net's driver,
# at 91.8 ps at TT against 60 ps.
#
# Here, on the parasitics of the routed wires, each register clock pin of
# CLOCK_SINK_SLEW_CLOCK whose slew at the slow corner exceeds
# CLOCK_SINK_SLEW_PS gets a buffer (CLOCK_SINK_SLEW_BUFFER) of its own
# beside it, fed from the same net. The slow corner's slew is the greatest of
# the three, so the limit taken there leaves margin at TT. The nets whose
# pins changed are listed in ::clock_sink_slew_nets for the ECO to route
# again.
#
# Where the level sets CLOCK_SINK_RETAP_UM, a pin over the limit is first
# moved onto the nearest leaf net of its own branch within that distance,
# and only a pin with no such leaf gets a buffer. The registers of every
# leaf stand within the clock's spread, so a moved pin does too. A far pin's slew
# and lateness have one cause, the length of wire to its leaf: on clean-2's
# partition u_tx/u_replay/read_odd_q stood 58 um from its leaf, 60 ps after
# the registers' mean, and its buffer made it later still (330.0 ps against
# 292.8 ps for the latest other register at SS), while a leaf 4.8 um away
# clocked its registers at 253.4 ps. A leaf of the same branch is one whose
# chain of buffers and inverters reaches the same net, through the same
# number of inverters, as the pin's own leaf. CLOCK_SINK_RETAP_FANOUT caps
# the registers on the chosen leaf.
#
# A hook runs in its caller's scope, so every variable here starts with csl_.
set csl_block [ord::get_db_block]
set csl_limit [expr {$::env(CLOCK_SINK_SLEW_PS) * 1e-12}]
set csl_master [[ord::get_db] findMaster $::env(CLOCK_SINK_SLEW_BUFFER)]
if {$csl_master eq "NULL"} {
  error "Clock sink slew: no master $::env(CLOCK_SINK_SLEW_BUFFER)"
}
set ::clock_sink_slew_nets {}

proc csl_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      error "Clock sink slew: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  # get_property gives the library's time unit, ps
  return [expr {$worst * 1e-12}]
}

set csl_pins [all_registers -clock $::env(CLOCK_SINK_SLEW_CLOCK) -clock_pins]
if {![llength $csl_pins]} {
  error "Clock sink slew: no register on $::env(CLOCK_SINK_SLEW_CLOCK)"
}
set csl_over {}
set csl_worst 0.0
set csl_worst_name ""
foreach pin $csl_pins {
  # The SRAMs' clock pins have their own limit in their views, which a BUFx2
  # does not meet: they are left to the tree's taps
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set slew [csl_slew $pin]
  if {$slew > $csl_worst} {
    set csl_worst $slew
    set csl_worst_name [get_full_name $pin]
  }
  if {$slew > $csl_limit} {
    lappend csl_over [get_full_name $pin] $slew
  }
}
puts [format "Clock sink slew: %d register and macro clock pins on %s, worst %.1f ps at %s, %d over %.1f ps at the slow corner" \
  [llength $csl_pins] $::env(CLOCK_SINK_SLEW_CLOCK) [expr {$csl_worst * 1e12}] $csl_worst_name \
  [expr {[llength $csl_over] / 2}] $::env(CLOCK_SINK_SLEW_PS)]

set csl_count 0
foreach inst [$csl_block getInsts] {
  if {[regexp {^clock_sink_buffer_(\d+)$} [$inst getName] -> index]} {
    set csl_count [expr {max($csl_count, $index + 1)}]
  }
}
# The driver chain of a clock net up to its first cell that is not a buffer
# or an inverter: the net at the top of the chain and the inverters on it
proc csl_branch {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set function [csl_cell_function [[$driver getMaster] getName]]
    if {$function eq ""} {
      break
    }
    if {$function eq "inv"} {
      incr inverters
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list [$net getName] [expr {$inverters % 2}]]
}
proc csl_cell_function {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return buf
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inv
  }
  return ""
}
proc csl_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Leaf nets of the clock: nets driven by a buffer or an inverter that clock
# registers, with their registers' arrivals
set csl_retap_um [expr {[env_var_exists_and_non_empty CLOCK_SINK_RETAP_UM] ? $::env(CLOCK_SINK_RETAP_UM) : 0}]
set csl_leaves {}
if {$csl_retap_um > 0} {
  set csl_retap_fanout $::env(CLOCK_SINK_RETAP_FANOUT)
  set csl_over_names [dict keys $csl_over]
  set csl_arrivals {}
  foreach pin $csl_pins {
    set csl_iterm [sta::sta_to_db_pin $pin]
    if {[[[$csl_iterm getInst] getMaster] isBlock]} continue
    if {[get_full_name $pin] in $csl_over_names} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "Clock sink slew: no arrival at [get_full_name $pin]"
    }
    lappend csl_arrivals $arrival
    set net [$csl_iterm getNet]
    dict lappend csl_leaves [$net getName] $arrival
  }
  if {![llength $csl_arrivals]} {
    error "Clock sink slew: no register arrival on $::env(CLOCK_SINK_SLEW_CLOCK)"
  }
  set csl_earliest [tcl::mathfunc::min {*}$csl_arrivals]
  set csl_latest [tcl::mathfunc::max {*}$csl_arrivals]
  puts [format "Clock sink slew: moves pins over the limit to a leaf within %s um, registers %.1f to %.1f ps at the slow corner" \
    $csl_retap_um $csl_earliest $csl_latest]
}

foreach {csl_name csl_slew} $csl_over {
  set csl_pin [sta::find_pin $csl_name]
  if {$csl_retap_um > 0} {
    set csl_iterm [sta::sta_to_db_pin $csl_pin]
    set csl_net [$csl_iterm getNet]
    set csl_own [csl_branch $csl_net]
    lassign [[$csl_iterm getInst] getLocation] csl_x csl_y
    set csl_best ""
    set csl_best_um 0
    dict for {csl_leaf csl_times} $csl_leaves {
      if {$csl_leaf eq [$csl_net getName]} continue
      set csl_candidate [$csl_block findNet $csl_leaf]
      if {[llength $csl_times] + 1 > $csl_retap_fanout} continue
      set csl_mean [csl_mean $csl_times]
      set csl_driver NULL
      foreach iterm [$csl_candidate getITerms] {
        if {[$iterm isOutputSignal]} {
          set csl_driver [$iterm getInst]
        }
      }
      if {$csl_driver eq "NULL" || [csl_cell_function [[$csl_driver getMaster] getName]] eq ""} continue
      lassign [$csl_driver getLocation] x y
      set um [expr {(abs($x - $csl_x) + abs($y - $csl_y)) / double([$csl_block getDbUnitsPerMicron])}]
      if {$um > $csl_retap_um} continue
      if {[csl_branch $csl_candidate] ne $csl_own} continue
      if {$csl_best eq "" || $um < $csl_best_um} {
        set csl_best $csl_candidate
        set csl_best_um $um
        set csl_best_mean $csl_mean
      }
    }
    if {$csl_best ne ""} {
      set csl_held [$csl_net isDoNotTouch]
      $csl_net setDoNotTouch 0
      $csl_iterm disconnect
      $csl_iterm connect $csl_best
      $csl_net setDoNotTouch $csl_held
      dict set ::clock_sink_slew_nets [$csl_net getName] $csl_net
      dict set ::clock_sink_slew_nets [$csl_best getName] $csl_best
      puts [format "Clock sink slew: %s at %.1f ps, moved from %s to %s, %.1f um away, whose registers stand at %.1f ps" \
        $csl_name [expr {$csl_slew * 1e12}] [$csl_net getName] [$csl_best getName] $csl_best_um $csl_best_mean]
      continue
    }
    puts "Clock sink slew: $csl_name has no leaf of its branch within $csl_retap_um um"
  }
  set csl_iterm [sta::sta_to_db_pin $csl_pin]
  set csl_inst [$csl_iterm getInst]
  set csl_net [$csl_iterm getNet]
  lassign [$csl_inst getLocation] csl_x csl_y
  set csl_held [$csl_net isDoNotTouch]
  $csl_net setDoNotTouch 0
  set csl_output [odb::dbNet_create $csl_block clock_sink_net_$csl_count]
  $csl_output setSigType CLOCK
  set csl_buffer [odb::dbInst_create $csl_block $csl_master clock_sink_buffer_$csl_count]
  incr csl_count
  $csl_buffer setLocation [expr {max(0, $csl_x - [$csl_master getWidth])}] $csl_y
  $csl_buffer setPlacementStatus PLACED
  [$csl_buffer findITerm A] connect $csl_net
  [$csl_buffer findITerm Y] connect $csl_output
  $csl_iterm connect $csl_output
  $csl_net setDoNotTouch $csl_held
  dict set ::clock_sink_slew_nets [$csl_net getName] $csl_net
  dict set ::clock_sink_slew_nets [$csl_output getName] $csl_output
  puts [format "Clock sink slew: %s at %.1f ps, buffer %s from %s" $csl_name [expr {$csl_slew * 1e12}] \
    [$csl_buffer getName] [$csl_net getName]]
}
if {[llength $csl_over]} {
  foreach {csl_name csl_slew} $csl_over {
    puts [format "Clock sink slew: %s now %.1f ps (its new net timed on its pins)" $csl_name \
      [expr {[csl_slew [sta::find_pin $csl_name]] * 1e12}]]
  }
}
puts "Clock sink slew: [dict size $::clock_sink_slew_nets] clock nets changed"
