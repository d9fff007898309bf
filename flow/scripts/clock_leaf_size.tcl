# Clock buffer sizing on the routed tree

# The tree stage builds every clk_link buffer of the partition as BUFx12f
# (627 cells, 164.5 um2 on clean-2), although a leaf drives about 13
# registers over 17 um. Each buffer here takes the smallest size in
# ECO_CLOCK_LEAF_SIZES that keeps every register below it under
# ECO_CLOCK_LEAF_SLEW_PS at SS, moves none of them by more than
# ECO_CLOCK_LEAF_SHIFT_PS at SS or FF, and keeps them inside the registers'
# present spread, so that the skew does not grow. The SRAM clock pins may
# drift by no more than the same amount in all, since smaller leaves unload
# the nets above them and the taps hang there. Without the shift limit, on
# clean-2's partition, the registers' mean rose and the SRAM leads grew by
# 20 ps. Leaves go first, then the buffers above them by the size of their
# fan-out, up to ECO_CLOCK_LEAF_MAX_SINKS registers. A pin over
# CLOCK_SINK_SLEW_PS is left out of the spread, since the hold ECO moves or
# buffers it. The caller opens the routing and routes the resized cells'
# nets again.
#
# A hook runs in its caller's scope, so every variable here starts with cls_.
set cls_block [ord::get_db_block]
set cls_clock $::env(PORT_CLOCK_NAME)
set cls_slew_limit $::env(ECO_CLOCK_LEAF_SLEW_PS)
set cls_outlier $::env(CLOCK_SINK_SLEW_PS)
set cls_max_sinks $::env(ECO_CLOCK_LEAF_MAX_SINKS)
set cls_shift $::env(ECO_CLOCK_LEAF_SHIFT_PS)
set cls_sizes {}
foreach cls_name $::env(ECO_CLOCK_LEAF_SIZES) {
  set cls_cell [lindex [get_lib_cells -quiet */$cls_name] 0]
  if {$cls_cell eq ""} {
    error "Clock leaf size: no cell $cls_name"
  }
  lappend cls_sizes $cls_cell
}

proc cls_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Registers of the clock below a buffer, through buffers, inverters and
# clock gates; empty when the cone holds a pin of another clock or an SRAM
proc cls_sinks {inst clock} {
  set sinks {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set out ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set out [$iterm getNet]
        }
      }
      if {$out eq "" || $out eq "NULL"} continue
      foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match clkload* [$load getName]]} continue
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
          lappend next $load
          continue
        }
        if {[$load isBlock] || ![regexp {^(SDF|DFF|ASYNC)} $master]} {
          return {}
        }
        set pin [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne $clock} {
          return {}
        }
        lappend sinks $pin
      }
    }
    set front $next
  }
  return $sinks
}

# Spread of the clock's registers at SS and FF, in ps
set cls_registers {}
foreach pin [all_registers -clock $cls_clock -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
  if {[cls_slew $pin] > $cls_outlier} continue
  lappend cls_registers $pin
}
if {![llength $cls_registers]} {
  error "Clock leaf size: no register on $cls_clock"
}
proc cls_spread {pins} {
  set spread {}
  foreach corner {slow fast} {
    set times [lmap pin $pins {expr {[clock_arrival $pin $corner] * 1e12}}]
    lappend spread [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }
  return $spread
}
lassign [cls_spread $cls_registers] cls_early_ss cls_late_ss cls_early_ff cls_late_ff
set cls_srams {}
foreach pin [all_registers -clock $cls_clock -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    lappend cls_srams $pin
  }
}
proc cls_times {pins} {
  set times {}
  foreach pin $pins {
    foreach corner {slow fast} {
      lappend times [expr {[clock_arrival $pin $corner] * 1e12}]
    }
  }
  return $times
}
proc cls_moved {before after} {
  set moved 0.0
  foreach old $before new $after {
    set moved [expr {max($moved, abs($new - $old))}]
  }
  return $moved
}
set cls_sram_start [cls_times $cls_srams]
puts [format "Clock leaf size: %d registers on %s at %.1f to %.1f ps SS, %.1f to %.1f ps FF" \
  [llength $cls_registers] $cls_clock $cls_early_ss $cls_late_ss $cls_early_ff $cls_late_ff]

# Buffers of the tree with their registers, smallest fan-out first
set cls_candidates {}
foreach inst [$cls_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set sinks [cls_sinks $inst $cls_clock]
  if {![llength $sinks] || [llength $sinks] > $cls_max_sinks} continue
  lappend cls_candidates [list [llength $sinks] [$inst getName] $sinks]
}
set cls_candidates [lsort -integer -index 0 $cls_candidates]

# Try each size, smallest first
set cls_micron [$cls_block getDbUnitsPerMicron]
set cls_saved 0.0
set cls_resized 0
foreach entry $cls_candidates {
  lassign $entry count name sinks
  set inst [$cls_block findInst $name]
  set cell [get_cells $name]
  set start [lindex [get_lib_cells -of_objects $cell] 0]
  set start_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set start_times [cls_times $sinks]
  lassign [cls_spread $sinks] early_ss late_ss early_ff late_ff
  set low_ss [expr {min($early_ss, $cls_early_ss)}]
  set high_ss [expr {max($late_ss, $cls_late_ss)}]
  set low_ff [expr {min($early_ff, $cls_early_ff)}]
  set high_ff [expr {max($late_ff, $cls_late_ff)}]
  set taken ""
  foreach size $cls_sizes {
    if {[get_property $size area] >= [get_property $start area]} break
    replace_cell $cell $size
    set fits 1
    foreach pin $sinks {
      if {[cls_slew $pin] > $cls_slew_limit} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lassign [cls_spread $sinks] new_early_ss new_late_ss new_early_ff new_late_ff
      set fits [expr {$new_early_ss >= $low_ss && $new_late_ss <= $high_ss
                      && $new_early_ff >= $low_ff && $new_late_ff <= $high_ff
                      && [cls_moved $start_times [cls_times $sinks]] <= $cls_shift
                      && [cls_moved $cls_sram_start [cls_times $cls_srams]] <= $cls_shift}]
    }
    if {$fits} {
      set taken $size
      break
    }
  }
  if {$taken eq ""} {
    replace_cell $cell $start
    continue
  }
  incr cls_resized
  set cls_saved [expr {$cls_saved + $start_area - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set cls_saved [expr {$cls_saved / $cls_micron / $cls_micron}]
lassign [cls_spread $cls_registers] cls_early_ss cls_late_ss cls_early_ff cls_late_ff
set cls_sram_now [cls_times $cls_srams]
puts [format "Clock leaf size: %d of %d buffers resized, %.1f um2 saved; registers at %.1f to %.1f ps SS, %.1f to %.1f ps FF, SRAM clock pins moved by %.1f ps at most" \
  $cls_resized [llength $cls_candidates] $cls_saved $cls_early_ss $cls_late_ss $cls_early_ff $cls_late_ff \
  [cls_moved $cls_sram_start $cls_sram_now]]
