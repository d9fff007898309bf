# Clock gate balance against the register tree

# The tree builder hangs the band's clock gates (ICGx1 cells) on the macro
# tree beside the SRAMs, so the registers behind a gate see clk_link earlier
# than the unit's free registers, which hang on the register tree: in
# top-route-4 the registers behind u_band/u_bank6/u_buffer_icg stood at
# 422 ps at SS against 543 ps at the bank's free registers, and setup from
# the bank's buffer_valid to buffer_data missed by 114.4 ps. Here each gate's
# clock input is delayed by a counted chain of delay buffers until the mean
# arrival of the registers behind it meets the mean of its unit's free
# registers at SS (CLOCK_GATE_TOLERANCE_PS below that is left alone). A gate
# whose registers stand later than that by more than the tolerance is moved
# up its own branch instead, one buffer at a time, while that brings its
# registers nearer the unit's mean: on clean-2's top the registers behind
# u_band/u_bank1/u_stage_icg stood 82 ps after the bank's free registers at
# SS, behind two delay buffers of the tree builder's own, and set the flat
# insertion delay at 623.1 ps. A buffer left without a load is removed, and
# the table counts the buffers passed as negative stages. The climb stops
# below the clock trunk, whose chains match the partition pins.
#
# Sourced after the tree (cts_post_repair.tcl) on placement parasitics, and by
# the routed ECO, which keeps the parasitics of the routed wires and times the
# short chain nets by their pin loads (::trunk_keep_parasitics). A hook runs
# in its caller's scope, so every variable here starts with gate_.
set gate_block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/clock_trunk_lib.tcl
set ::trunk_count [trunk_first_count]
set gate_delay_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DELAY_BUFFER)]
set gate_tolerance [expr {$::env(CLOCK_GATE_TOLERANCE_PS) * 1e-12}]

# Registers that a net clocks, through buffers and inverters of the tree
proc gate_sinks {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc gate_mean {names corner} {
  set values [lmap name $names {trunk_arrival $name/CLK $corner}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The gates, the registers behind each, and each unit's free registers
set gate_gates {}
set gate_gated {}
foreach gate_inst [$gate_block getInsts] {
  if {![string match ICG* [[$gate_inst getMaster] getName]]} continue
  set gate_output [$gate_inst findITerm GCLK]
  if {$gate_output eq "NULL" || [$gate_output getNet] eq "NULL"} {
    error "Clock gate balance: [$gate_inst getName] drives no net"
  }
  set gate_sinks [gate_sinks [$gate_output getNet]]
  if {![llength $gate_sinks]} {
    error "Clock gate balance: [$gate_inst getName] clocks no register"
  }
  dict set gate_gates [$gate_inst getName] $gate_sinks
  foreach gate_name $gate_sinks {
    dict set gate_gated $gate_name 1
  }
}
if {![dict size $gate_gates]} {
  error "Clock gate balance: the level has no clock gate"
}
proc gate_unit {name} {
  return [join [lrange [split $name /] 0 1] /]
}
set gate_free {}
foreach gate_pin [all_registers -clock clk_link -clock_pins] {
  set gate_inst [get_cells -of_objects $gate_pin]
  set gate_ref [get_property $gate_inst ref_name]
  if {[string match fakeram* $gate_ref] || $gate_ref eq "lnk_port" || [string match ICG* $gate_ref]} continue
  set gate_name [get_full_name $gate_inst]
  if {[dict exists $gate_gated $gate_name]} continue
  dict lappend gate_free [gate_unit $gate_name] $gate_name
}

# Move a late gate's clock input up its branch past buffers, one at a time,
# while its registers come nearer the target; returns minus the buffers passed
proc gate_advance {gate sinks target} {
  set block [ord::get_db_block]
  set input [[$block findInst $gate] findITerm CLK]
  set passed 0
  set now [gate_mean $sinks slow]
  while {1} {
    set net [$input getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    if {[string match clock_trunk_* [$driver getName]]} break
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getBTerms]]} break
    set held [$upper isDoNotTouch]
    $upper setDoNotTouch 0
    $input disconnect
    $input connect $upper
    $upper setDoNotTouch $held
    trunk_update
    set next [gate_mean $sinks slow]
    if {abs($next - $target) >= abs($now - $target)} {
      $input disconnect
      $input connect $net
      trunk_update
      break
    }
    dict set ::gate_balance_nets [$net getName] $net
    dict set ::gate_balance_nets [$upper getName] $upper
    incr passed
    set now $next

    # Remove a buffer that no longer drives anything
    if {[llength [$net getITerms]] == 1} {
      dict unset ::gate_balance_nets [$net getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      trunk_update
    }
  }
  return [expr {-$passed}]
}

set ::gate_balance_nets {}
set_propagated_clock [all_clocks]
trunk_update
puts "Clock gate balance: [dict size $gate_gates] gates"
puts [format "  %-40s %6s %10s %10s %10s %7s" gate regs "gate (ps)" "regs (ps)" "unit (ps)" stages]
set gate_balanced 0
set gate_advanced 0
dict for {gate_gate gate_sinks} $gate_gates {
  set gate_unit [gate_unit $gate_gate]
  if {![dict exists $gate_free $gate_unit]} {
    error "Clock gate balance: $gate_unit has no free register on clk_link to balance $gate_gate against"
  }
  set gate_target [gate_mean [dict get $gate_free $gate_unit] slow]
  set gate_before [gate_mean $gate_sinks slow]
  set gate_stages 0
  if {$gate_target - $gate_before > $gate_tolerance} {
    # Measure at the register nearest the mean, and move it by the shortfall
    set gate_measure ""
    foreach gate_name $gate_sinks {
      set gate_gap [expr {abs([trunk_arrival $gate_name/CLK slow] - $gate_before)}]
      if {$gate_measure eq "" || $gate_gap < $gate_best} {
        set gate_measure $gate_name
        set gate_best $gate_gap
      }
    }
    set gate_clock [[ord::get_db_block] findInst $gate_gate]
    set gate_input [$gate_clock findITerm CLK]
    lassign [$gate_clock getLocation] gate_x gate_y
    set gate_chain [trunk_delay [$gate_input getNet] [list $gate_input] $gate_measure/CLK \
      [expr {[trunk_arrival $gate_measure/CLK slow] + $gate_target - $gate_before}] $gate_delay_master \
      [expr {$gate_x / 1000.0 - 3.0}] [expr {$gate_y / 1000.0}]]
    set gate_stages [llength $gate_chain]
    incr gate_balanced
  } elseif {$gate_before - $gate_target > $gate_tolerance} {
    set gate_stages [gate_advance $gate_gate $gate_sinks $gate_target]
    if {$gate_stages < 0} {
      incr gate_advanced
    }
  }
  puts [format "  %-40s %6d %10s %10s %10s %7d" $gate_gate [llength $gate_sinks] \
    [ps [trunk_arrival $gate_gate/CLK slow]] [ps [gate_mean $gate_sinks slow]] [ps $gate_target] $gate_stages]
}
puts "Clock gate balance: $gate_balanced of [dict size $gate_gates] gates delayed, $gate_advanced moved up their branch"
