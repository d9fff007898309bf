# Clock leaf split

# Below the band's clock gates the tree builder leaves some leaf buffers up to
# 140 um from their registers, and some leaves with registers spread over
# 150 um. Routed on M4 and below, such a leaf reaches its last register with
# over 200 ps of slew. Each leaf whose registers span more than
# CLOCK_LEAF_SPAN_UM (width plus height) is cut in halves until every part
# fits, and every part but the first gets a copy of the leaf buffer on the
# same input net, so that no register gains a level. Every leaf buffer of
# such a leaf, or more than half the span from its registers' centre, is
# moved to that centre.
set block [ord::get_db_block]
set span_limit [expr {round($::env(CLOCK_LEAF_SPAN_UM) * [$block getDbUnitsPerMicron])}]

proc leaf_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

# Cut a group of clock pins at the median of its longer side until each part
# fits the span
proc leaf_groups {pins limit} {
  lassign [leaf_span $pins] width height
  if {$width + $height <= $limit || [llength $pins] < 2} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {
    list $pin [lindex [$pin getAvgXY] $axis]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [leaf_groups $first $limit] [leaf_groups $second $limit]]
}

proc group_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Find the leaves: clock nets driven by a buffer, with registers or clock
# gates among their loads
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver "NULL"
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    } else {
      incr others
    }
  }
  if {$driver eq "NULL" || ![llength $sinks]} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  lassign [leaf_span $sinks] width height
  lassign [group_centre $sinks] x y
  lassign [$driver getAvgXY] - driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$width + $height > $span_limit || 2 * $distance > $span_limit} {
    lappend leaves [list $buffer $sinks $others]
  }
}

# Move the leaf buffer to its registers, and give every further part a copy
# of it on the same input net. A buffer that also drives other buffers stays,
# and every part gets a copy.
set added 0
foreach leaf $leaves {
  lassign $leaf buffer sinks others
  set input [[$buffer findITerm A] getNet]
  set groups [leaf_groups $sinks $span_limit]
  if {!$others} {
    lassign [group_centre [lindex $groups 0]] x y
    $buffer setLocation $x $y
    set groups [lrange $groups 1 end]
  }
  foreach group $groups {
    set copy [odb::dbInst_create $block [$buffer getMaster] "clock_leaf_buffer_$added"]
    set copy_net [odb::dbNet_create $block "clock_leaf_net_$added"]
    $copy_net setSigType CLOCK
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach pin $group {
      $pin disconnect
      $pin connect $copy_net
    }
    incr added
  }
}
puts "Clock leaves: [llength $leaves] leaves over $::env(CLOCK_LEAF_SPAN_UM) um or far from their buffer, $added leaf buffers added"
