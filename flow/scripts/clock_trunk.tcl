# Partition clock trunk

# Each partition's clk_link pin gets a chain of its own from one root in the
# middle of the band. Every chain has the same number of stages and about the
# same wire in each stage, so that the chains match at both corners: the near
# chains make up the length of the far ones in the band's free rows. The
# band's own tree is then delayed until its registers see the clock when the
# partitions' registers do.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DELAY_BUFFER)]
set stages $::env(CLOCK_TRUNK_STAGES)
set window [expr {$::env(CLOCK_TRUNK_WINDOW_PS) * 1e-12}]
set ::trunk_tolerance [expr {$window / 4}]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/scripts/clock_trunk_lib.tcl
set ::trunk_count [trunk_first_count]

set_propagated_clock [all_clocks]

# Find the partition pins, the centre line and the band
set pins {}
set centre_x 0.0
foreach entry $::port_clock_pins {
  lassign $entry name
  set iterm [[$block findInst $name] findITerm clk_link]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "Clock trunk: no shape on $name/clk_link"
  }
  dict set pins $name $iterm
  dict set pin_y $name [expr {$y / double($dbu)}]
  set centre_x [expr {$centre_x + $x / double($dbu)}]
}
if {[dict size $pins] != 8} {
  error "Clock trunk: expected eight partition clock pins, found [dict size $pins]"
}
set centre_x [expr {$centre_x / [dict size $pins]}]
set band_top [expr {[[[$block findInst u_port3] getBBox] yMin] / double($dbu)}]
set band_bottom [expr {[[[$block findInst u_port4] getBBox] yMax] / double($dbu)}]
set band_middle [expr {($band_top + $band_bottom) / 2}]
puts [format "Clock trunk: centre line x = %.2f um, band %.2f to %.2f um" $centre_x $band_bottom $band_top]

# Find the channels between the partitions, and the hop between them
set edges [lsort -real -index 0 [lmap name [dict keys $pins] {
  set box [[$block findInst $name] getBBox]
  list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
set channels {}
foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
  set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
  if {$gap > 0 && $gap < 20} {
    lappend channels [expr {([lindex $upper 0] + [lindex $lower 1]) / 2}]
  }
}
set hop [expr {[lindex $channels 1] - [lindex $channels 0]}]
puts "Clock trunk: [llength $channels] channels at [lmap c $channels {format %.2f $c}] um, hop $hop um"

# Find the rows that cross the band between its SRAMs
set blocked {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set corridors {}
set reach $band_bottom
foreach span [lsort -real -index 0 $blocked] {
  lassign $span low high
  if {$low - $reach > 2.0 && $reach > $band_bottom} {
    lappend corridors [expr {($low + $reach) / 2}]
  }
  set reach [expr {max($reach, $high)}]
}
if {[llength $corridors] != 3} {
  error "Clock trunk: expected three rows of free rows across the band, found [llength $corridors]"
}
lassign $corridors south_corridor middle_corridor north_corridor
puts "Clock trunk: rows across the band at [lmap c $corridors {format %.2f $c}] um"

# Buffer the clk_link port beside it, since the port's driver would
# otherwise drive the wires to the middle of the band
set port [$block findBTerm clk_link]
set port_net [$port getNet]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set port_x [expr {min($port_x, [$core xMax] - 3000) / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
set loads [$port_net getITerms]
set port_buffer [lindex [trunk_insert $port_net $loads 1 $trunk_master $port_x $port_y] 0]
set port_net [[$port_buffer findITerm Y] getNet]
trunk_update
puts "Clock trunk: port buffer at ([format %.1f $port_x], [format %.1f $port_y]) um, [ps [trunk_arrival [$port_buffer getName]/Y slow]] ps at SS"

# Root in the middle of the band, fed from the port buffer
set root_net [trunk_net]
set root [trunk_buffer $trunk_master $centre_x $middle_corridor $port_net $root_net]

# Build each chain: the band edge and the channels on its way, led by its
# spare stages in the band, which go out along the middle row and back, and
# by half a hop along the row on its own side
set ::trunk_chains {}
set column 0
foreach name [lsort [dict keys $pins]] {
  set y_pin [dict get $pin_y $name]
  set north [expr {$y_pin > $band_middle}]
  set sign [expr {$north ? 1 : -1}]
  set edge [expr {$north ? $band_top - 3.0 : $band_bottom + 3.0}]
  set side [expr {$north ? $north_corridor : $south_corridor}]
  set on_way [lmap c $channels {expr {($north && $c > $band_top && $c < $y_pin) || (!$north && $c < $band_bottom && $c > $y_pin) ? $c : [continue]}}]
  set on_way [lsort -real [expr {$north ? "-increasing" : "-decreasing"}] $on_way]
  set offset [expr {(($column % 4) - 1.5) * 1.08}]
  incr column
  set forced [list [list $centre_x $edge] {*}[lmap y $on_way {list $centre_x $y}]]
  set far [list [expr {$centre_x + $sign * $hop}] $middle_corridor]
  set back [list $centre_x $middle_corridor]
  set aside [list [expr {$centre_x - $sign * $hop / 2}] $side]
  switch [expr {$stages - [llength $forced]}] {
    0 { set spare {} }
    1 { set spare [list $aside] }
    2 { set spare [list $far $back] }
    3 { set spare [list $far $back $aside] }
    default { error "Clock trunk: $name needs [llength $forced] stages, not $stages" }
  }
  set net $root_net
  set chain {}
  foreach station [concat $spare $forced] {
    lassign $station x y
    set output [trunk_net]
    lappend chain [trunk_buffer $trunk_master [expr {$x + $offset}] $y $net $output]
    set net $output
  }
  [dict get $pins $name] connect $net
  dict set ::trunk_chains $name $chain
  puts "Clock trunk: $name pin at y = [format %.2f $y_pin] um, stages at [lmap s [concat $spare $forced] {format (%.1f,%.1f) {*}$s}]"
}
trunk_update
puts "Clock trunk: root at [ps [trunk_arrival [$root getName]/A slow]] ps, SS"
trunk_table "as built"

# Delay whichever side is early at the slow corner: the band at its tree's
# root beside the port, or the trunk at its root
lassign [trunk_levels "before the band balance"] partitions band
set difference [expr {[lindex $partitions 0] - [lindex $band 0]}]
if {abs($difference) > $::trunk_tolerance} {
  if {$difference > 0} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] eq $root || [$iterm isOutputSignal]} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        error "Clock trunk: [[$iterm getInst] getName] on the clk_link port net is not a tree buffer"
      }
      lappend loads $iterm
    }
    set side band
  } else {
    set loads [list [$root findITerm A]]
    set side trunk
  }
  set first [lindex $loads 0]
  set measure [[$first getInst] getName]/[[$first getMTerm] getName]
  set before [trunk_arrival $measure slow]
  lassign [[$first getInst] getLocation] x y
  set x [expr {$x / 1000.0 - 10.0}]
  set y [expr {$y / 1000.0}]
  set delay_stages [trunk_delay $port_net $loads $measure [expr {$before + abs($difference)}] $delay_master $x $y]
  puts "Clock trunk: the $side delayed by [llength $delay_stages] stages, [ps [expr {[trunk_arrival $measure slow] - $before}]] ps for [ps [expr {abs($difference)}]] ps"
}

trunk_table "final"
lassign [trunk_levels "final"] partitions band

# Put the reset registers together on one leaf
# The reset stages and the link reset synchronizer hold the level's port
# registers on clk_link, and the band's tree spread them by about 100 ps.
# Spread over the band, one leaf still left them 118 ps apart, so they move
# beside each other next to the trunk's root, on one buffer hung on the tree
# buffer that brings their mean nearest the band registers' mean at SS.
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
proc reset_mean {resets} {
  set total 0.0
  foreach iterm $resets {
    set total [expr {$total + [trunk_arrival [[$iterm getInst] getName]/CLK slow]}]
  }
  return [expr {$total / [llength $resets]}]
}
set source_net [[lindex $resets 0] getNet]
set source_arrival ""
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set source_arrival [trunk_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] slow]
  }
}
if {$source_arrival eq ""} {
  error "Clock trunk: no driver on [$source_net getName]"
}
set leaf_net [trunk_net]
set leaf [trunk_buffer $trunk_master [expr {$centre_x + 8.64}] $middle_corridor $source_net $leaf_net]
set index 0
foreach iterm $resets {
  set x [expr {$centre_x + 10.8 + ($index % 5) * 1.08}]
  set y [expr {$middle_corridor + (($index / 5) - 0.5) * 0.54}]
  [$iterm getInst] setLocation [expr {round($x * 1000 / 54.0) * 54}] [expr {1080 + round(($y * 1000 - 1080) / 270.0) * 270}]
  incr index
}
foreach iterm $resets {
  $iterm connect $leaf_net
}
trunk_update
set leaf_delay [expr {[reset_mean $resets] - $source_arrival}]
set skip [concat [list $root] {*}[dict values $::trunk_chains] [list $leaf]]
set candidates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $skip $inst] >= 0} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[catch {trunk_arrival [$inst getName]/Y slow} arrival]} continue
  lappend candidates [list [expr {abs($arrival + $leaf_delay - [lindex $band 0])}] [$output getNet]]
}
set best ""
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
  [$leaf findITerm A] connect [lindex $candidate 1]
  trunk_update
  set error [expr {abs([reset_mean $resets] - [lindex $band 0])}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error [lindex $candidate 1]]
  }
}
[$leaf findITerm A] connect [lindex $best 1]
trunk_update
set arrivals [lmap iterm $resets {trunk_arrival [[$iterm getInst] getName]/CLK slow}]
puts "Clock trunk: [llength $resets] reset registers on [$leaf getName] from [[lindex $best 1] getName], [ps [tcl::mathfunc::min {*}$arrivals]] to [ps [tcl::mathfunc::max {*}$arrivals]] ps at SS, band mean [ps [lindex $band 0]] ps"
puts "Clock trunk: $::trunk_count buffers"
foreach net [$block getNets] {
  if {[string match clock_trunk_net_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
