# Top port buffers beside their partition pins
#
# Each PHY pin of the top lies on the die edge at the height of the partition
# pin that it serves (top_pins.tcl), and the flow buffers it (buffer_ports), so
# one buffer stands between the die pin and the partition pin. The side strip
# beside a partition holds 3.24 um of rows, and the global placer spreads
# cells by density, so at the two partitions next to the band (u_port3 and
# u_port4) it pushed their east port buffers along the strip into the band's
# free rows: on top-route-5's tree stage 380 and 375 of their 386 buffers stood
# over 10 um from their pins (mean 27.2 and 22.0 um, up to 84 um), where the
# other partitions' stood within 7 um. Their wires then ran back over the
# partition's edge to reach pins whose gcells are closed on M5 and M6, and
# global routing overflowed on M6 at u_port3's east end.
#
# Every buffer whose one net joins a die pin alone and whose other net joins a
# single partition pin on the partition's east or west edge is moved into the
# side strip's rows at that pin's height. Detailed placement legalizes after
# it: sourced as PRE_DETAIL_PLACE_TCL, the flow's own; on a database that is
# already placed, port_buffer_align_run.tcl.
set pba_block [ord::get_db_block]
set pba_dbu [$pba_block getDbUnitsPerMicron]

# Rows that reach into each side strip, by their lower edge
proc pba_strip_rows {block side edge} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$side eq "east" && [$box xMax] > $edge} {
      lappend rows [list [$box yMin] [expr {max([$box xMin], $edge)}] [$box xMax] [$row getOrient]]
    } elseif {$side eq "west" && [$box xMin] < $edge} {
      lappend rows [list [$box yMin] [$box xMin] [expr {min([$box xMax], $edge)}] [$row getOrient]]
    }
  }
  return [lsort -integer -index 0 $rows]
}

set pba_moved 0
set pba_before 0.0
set pba_after 0.0
set pba_rows [dict create]
foreach pba_inst [$pba_block getInsts] {
  set pba_master [$pba_inst getMaster]
  if {[$pba_master getType] ne "CORE" || ![string match BUF* [$pba_master getName]]} continue
  if {[$pba_inst isFixed]} continue
  set pba_port ""
  set pba_pin ""
  foreach pba_iterm [$pba_inst getITerms] {
    set pba_net [$pba_iterm getNet]
    if {$pba_net eq "NULL" || [$pba_net getSigType] ne "SIGNAL"} continue
    set pba_others {}
    foreach pba_other [$pba_net getITerms] {
      if {[$pba_other getInst] ne $pba_inst} { lappend pba_others $pba_other }
    }
    set pba_bterms [llength [$pba_net getBTerms]]
    if {$pba_bterms == 1 && [llength $pba_others] == 0} {
      set pba_port $pba_net
    } elseif {$pba_bterms == 0 && [llength $pba_others] == 1 &&
              [[[[lindex $pba_others 0] getInst] getMaster] getName] eq "lnk_port"} {
      set pba_pin [lindex $pba_others 0]
    }
  }
  if {$pba_port eq "" || $pba_pin eq ""} continue

  # The pin's edge; pins on the band-facing edges stay where they are
  set pba_part [[$pba_pin getInst] getBBox]
  set pba_box [$pba_pin getBBox]
  if {[$pba_box xMin] >= [$pba_part xMax] - $pba_dbu} {
    set pba_side east
    set pba_edge [$pba_part xMax]
  } elseif {[$pba_box xMax] <= [$pba_part xMin] + $pba_dbu} {
    set pba_side west
    set pba_edge [$pba_part xMin]
  } else {
    continue
  }
  set pba_key "$pba_side $pba_edge"
  if {![dict exists $pba_rows $pba_key]} {
    dict set pba_rows $pba_key [pba_strip_rows $pba_block $pba_side $pba_edge]
  }

  # The strip row at the pin's height: the last row whose lower edge lies
  # at or below the pin's centre, within the partition's height
  set pba_y [expr {([$pba_box yMin] + [$pba_box yMax]) / 2}]
  set pba_row ""
  foreach pba_candidate [dict get $pba_rows $pba_key] {
    if {[lindex $pba_candidate 0] > $pba_y} break
    set pba_row $pba_candidate
  }
  if {$pba_row eq ""} {
    error "Port buffer align: no strip row below [[$pba_pin getInst] getName]/[[$pba_pin getMTerm] getName]"
  }
  lassign $pba_row pba_row_y pba_row_x0 pba_row_x1 pba_orient
  set pba_width [$pba_master getWidth]
  if {$pba_row_x1 - $pba_row_x0 < $pba_width} {
    error "Port buffer align: the $pba_side strip row at [expr {$pba_row_y / double($pba_dbu)}] um is narrower than [$pba_master getName]"
  }
  # Next to the partition, where the die pin's wire passes anyway
  set pba_x [expr {$pba_side eq "east" ? $pba_row_x0 : $pba_row_x1 - $pba_width}]

  lassign [$pba_inst getLocation] pba_x0 pba_y0
  set pba_before [expr {$pba_before + abs($pba_x0 - [$pba_box xMin]) + abs($pba_y0 - $pba_y)}]
  set pba_after [expr {$pba_after + abs($pba_x - [$pba_box xMin]) + abs($pba_row_y - $pba_y)}]
  $pba_inst setOrient $pba_orient
  $pba_inst setLocation $pba_x $pba_row_y
  $pba_inst setPlacementStatus PLACED
  incr pba_moved
}
if {$pba_moved == 0} {
  error "Port buffer align: found no port buffer beside a partition pin"
}
puts [format "Port buffer align: %d port buffers moved beside their partition pins, mean distance to the pin %.1f um before the move and %.1f um after it, before legalizing" \
  $pba_moved [expr {$pba_before / $pba_moved / $pba_dbu}] [expr {$pba_after / $pba_moved / $pba_dbu}]]
