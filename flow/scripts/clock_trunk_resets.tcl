# Reset registers' feed from the trunk's root

# The reset stages and the link reset synchronizer are the level's port
# registers on clk_link, so their clock arrival must stand near the mean of
# the registers at the ports, which sit inside the partitions behind their
# clk_link pins. The trunk put them together on one leaf beside its root;
# that leaf hung on a band buffer left them about 125 ps early at SS (393.6
# to 394.0 ps against 506.3 ps). Here the leaf is fed from the trunk's root
# through a counted chain of delay buffers until the reset registers meet the
# partition registers' mean at SS. It runs on the tree that 4_0_cts_tree.odb
# holds, after the SRAM taps and the chain order, so that a restart of the
# stage from that database repeats it.
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/clock_trunk_lib.tcl
set ::trunk_count [trunk_first_count]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DELAY_BUFFER)]
set stages $::env(CLOCK_TRUNK_STAGES)
set_propagated_clock [all_clocks]

# The driver of a net, as an instance
proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "Clock trunk: no driver on [$net getName]"
}

# Each partition pin's chain, back to the root
set ::trunk_chains {}
set root_net ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lnk_port"} continue
  set net [[$inst findITerm clk_link] getNet]
  set chain {}
  for {set i 0} {$i < $stages} {incr i} {
    set driver [trunk_driver $net]
    if {![string match clock_trunk_* [$driver getName]]} {
      error "Clock trunk: [$inst getName]/clk_link stage [expr {$stages - $i}] is [$driver getName], not a trunk buffer"
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {$root_net ne "" && $net ne $root_net} {
    error "Clock trunk: [$inst getName]/clk_link comes from [$net getName], not [$root_net getName]"
  }
  set root_net $net
  dict set ::trunk_chains [$inst getName] $chain
}
if {[dict size $::trunk_chains] != 8} {
  error "Clock trunk: expected eight partition chains, found [dict size $::trunk_chains]"
}
set root [trunk_driver $root_net]

# The reset registers and the one leaf that they share
set resets {}
foreach inst [$block getInsts] {
  if {![regexp {^(g_port_reset\\?\[\d+\\?\]\.u_stage/held_n|u_link_reset/)} [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  lappend resets $clock
}
if {[llength $resets] < 8} {
  error "Clock trunk: found [llength $resets] reset registers, expected at least eight"
}
set leaf_net [[lindex $resets 0] getNet]
foreach iterm $resets {
  if {[$iterm getNet] ne $leaf_net} {
    error "Clock trunk: [[$iterm getInst] getName] is not on the reset leaf [$leaf_net getName]"
  }
}
set leaf [trunk_driver $leaf_net]
if {![string match BUF* [[$leaf getMaster] getName]]} {
  error "Clock trunk: the reset leaf's driver [$leaf getName] is not a buffer"
}
proc reset_arrivals {resets corner} {
  return [lmap iterm $resets {trunk_arrival [[$iterm getInst] getName]/CLK $corner}]
}
proc spread {values} {
  return "[ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]] ps"
}

trunk_update
lassign [trunk_levels "before the reset feed"] partitions band
set target [lindex $partitions 0]
puts "Clock trunk: reset registers before the feed, [spread [reset_arrivals $resets slow]] at SS and [spread [reset_arrivals $resets fast]] at FF, on [$leaf getName] from [[[$leaf findITerm A] getNet] getName]"

# Feed the leaf from the root, then delay it to the partitions' registers
# The trunk's nets are held from repair, so the root's is freed while the
# chain goes on it, and held again with the chain's nets at the end.
unset_dont_touch [get_nets [$root_net getName]]
[$leaf findITerm A] connect $root_net
trunk_update
set measure [[[lindex $resets 0] getInst] getName]/CLK
lassign [$leaf getLocation] x y
set chain [trunk_delay $root_net [list [$leaf findITerm A]] $measure $target $delay_master \
  [expr {$x / 1000.0 - 10.0}] [expr {$y / 1000.0}]]
detailed_placement
trunk_update
puts "Clock trunk: reset leaf [$leaf getName] on [$root getName] through [llength $chain] delay stages"
puts "Clock trunk: reset registers after the feed, [spread [reset_arrivals $resets slow]] at SS for [ps $target] ps, [spread [reset_arrivals $resets fast]] at FF for [ps [lindex $partitions 1]] ps"
trunk_table "after the reset feed"
foreach net [$block getNets] {
  if {[string match clock_trunk_net_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
