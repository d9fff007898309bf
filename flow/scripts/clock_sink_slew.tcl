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
foreach {csl_name csl_slew} $csl_over {
  set csl_pin [sta::find_pin $csl_name]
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
