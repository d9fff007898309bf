# M5 strap ends at the partitions

# The M5 straps of the band and the channels end 0.1 um short of a
# partition's edge, on the tracks of its M5 pins, so that a pin just above a
# strap's end cannot be reached without a short (top-route-4, 15 violations at
# u_port1's band-facing edge). Each strap end at a partition edge is cut back
# by STRAP_TRIM_UM with the vias in the cut part, since the strap keeps its
# vias at its other end. The nets on the partition pins above a cut end are
# listed in ::strap_trim_nets, so that an ECO can route them again.
set block [ord::get_db_block]
# The list exists, if empty, where nothing is left to cut (a grid cut at the
# floorplan, as from top-route-5 on)
if {![info exists ::strap_trim_nets]} {
  set ::strap_trim_nets [dict create]
}
set dbu [$block getDbUnitsPerMicron]
set cut [expr {round($::env(STRAP_TRIM_UM) * $dbu)}]
set reach [expr {round(0.25 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]

# Find the partition edges
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lnk_port"} continue
  set box [$inst getBBox]
  lappend edges [list $inst [$box yMin] above [$box xMin] [$box xMax]]
  lappend edges [list $inst [$box yMax] below [$box xMin] [$box xMax]]
}
if {[llength $edges] != 16} {
  error "Strap trim: expected eight partitions, found [expr {[llength $edges] / 2}]"
}

# Find the strap ends that meet an edge, and the vias in their cut parts
# Boxes are destroyed only once all are found, by their ids, because a
# destroyed box leaves the others of its wire stale.
set straps {}
set vias {}
set spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set boxes [$swire getWires]
    set wire_vias {}
    foreach box $boxes {
      if {[$box isVia]} {
        lappend wire_vias [list [$box getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box $boxes {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y1 - $y0 <= $x1 - $x0} continue
      foreach edge $edges {
        lassign $edge inst y side left right
        if {$x1 < $left || $x0 > $right} continue
        if {$side eq "above" && $y - $y1 >= 0 && $y - $y1 < $reach} {
          set low [expr {$y1 - $cut}]
          set high $y1
          set new [list $x0 $y0 $x1 $low]
        } elseif {$side eq "below" && $y0 - $y >= 0 && $y0 - $y < $reach} {
          set low $y0
          set high [expr {$y0 + $cut}]
          set new [list $x0 $high $x1 $y1]
        } else {
          continue
        }
        foreach via $wire_vias {
          lassign $via id vx0 vy0 vx1 vy1
          if {$vx1 < $x0 || $vx0 > $x1} continue
          if {$vy0 >= $low && $vy1 <= $high} {
            dict set vias $id 1
          }
        }
        dict set straps [$box getId] [list $swire $new]
        lappend spans [list $inst $x0 $x1 $y]
        break
      }
    }
  }
}

# Cut them back
foreach id [dict keys $vias] {
  odb::dbSBox_destroy [odb::dbSBox_getSBox $block $id]
}
dict for {id entry} $straps {
  lassign $entry swire new
  odb::dbSBox_destroy [odb::dbSBox_getSBox $block $id]
  odb::dbSBox_create $swire $m5 {*}$new STRIPE
}
set trimmed [dict size $straps]
set vias [dict size $vias]

# List the nets on the partition pins over a cut end
foreach span $spans {
  lassign $span inst x0 x1 y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set box [$iterm getBBox]
    if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach} continue
    if {abs([$box yMin] - $y) > $reach && abs([$box yMax] - $y) > $reach} continue
    dict set ::strap_trim_nets [$net getName] $net
  }
}
puts "Strap trim: $trimmed M5 strap ends cut back by $::env(STRAP_TRIM_UM) um at the partition edges, $vias vias removed, [dict size $::strap_trim_nets] nets on the pins above them"
