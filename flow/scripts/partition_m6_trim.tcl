# Top supply straps on M6 kept off the partitions

# The top reads an abstract of the partition without its M6 obstruction
# (top_port_lef.py), so pdngen draws the core grid's M6 straps straight across
# every partition, over the partition's own M6 wiring. On top-route-4 these
# straps gave 354 M6 markers in the sign-off DRC and a short group joining
# VDD, VSS and partition signals in LVS. Each M6 strap box that crosses a
# partition is cut at the partition's west and east edges, and the vias that
# join the removed part to M7 or M5 are removed with it. The partitions' own
# supply pins on M6 are not special wires of the top and stay, with the vias
# of the partition grid onto them. Running it again finds nothing to cut.
set m6trim_block [ord::get_db_block]
set m6trim_m6 [[ord::get_db_tech] findLayer M6]

# Find the partitions
set m6trim_boxes {}
foreach m6trim_inst [$m6trim_block getInsts] {
  if {[[$m6trim_inst getMaster] getName] ne "lnk_port"} continue
  set m6trim_box [$m6trim_inst getBBox]
  lappend m6trim_boxes [list [$m6trim_box xMin] [$m6trim_box yMin] [$m6trim_box xMax] [$m6trim_box yMax]]
}
if {[llength $m6trim_boxes] != 8} {
  error "Partition M6 trim: expected eight partitions, found [llength $m6trim_boxes]"
}

# Find the strap boxes that cross a partition, and the vias on their removed
# parts. Boxes are destroyed by id once all are found.
set m6trim_straps {}
set m6trim_vias {}
foreach m6trim_name {VDD VSS} {
  foreach m6trim_swire [[$m6trim_block findNet $m6trim_name] getSWires] {
    set m6trim_cuts {}
    foreach m6trim_sbox [$m6trim_swire getWires] {
      if {[$m6trim_sbox isVia] || [$m6trim_sbox getTechLayer] ne $m6trim_m6} continue
      lassign [list [$m6trim_sbox xMin] [$m6trim_sbox yMin] [$m6trim_sbox xMax] [$m6trim_sbox yMax]] x0 y0 x1 y1
      set m6trim_pieces [list [list $x0 $x1]]
      foreach m6trim_part $m6trim_boxes {
        lassign $m6trim_part px0 py0 px1 py1
        if {$y1 <= $py0 || $y0 >= $py1} continue
        set m6trim_next {}
        foreach m6trim_piece $m6trim_pieces {
          lassign $m6trim_piece a b
          if {$b <= $px0 || $a >= $px1} {
            lappend m6trim_next $m6trim_piece
            continue
          }
          lappend m6trim_cuts [list [expr {max($a, $px0)}] $y0 [expr {min($b, $px1)}] $y1]
          if {$a < $px0} { lappend m6trim_next [list $a $px0] }
          if {$b > $px1} { lappend m6trim_next [list $px1 $b] }
        }
        set m6trim_pieces $m6trim_next
      }
      if {[llength $m6trim_pieces] == 1 && [lindex $m6trim_pieces 0] eq [list $x0 $x1]} continue
      dict set m6trim_straps [$m6trim_sbox getId] [list $m6trim_swire $y0 $y1 $m6trim_pieces]
    }
    if {![llength $m6trim_cuts]} continue
    foreach m6trim_sbox [$m6trim_swire getWires] {
      if {![$m6trim_sbox isVia]} continue
      set m6trim_via [$m6trim_sbox getBlockVia]
      if {$m6trim_via eq "NULL"} {
        set m6trim_via [$m6trim_sbox getTechVia]
      }
      if {[$m6trim_via getBottomLayer] ne $m6trim_m6 && [$m6trim_via getTopLayer] ne $m6trim_m6} continue
      set cx [expr {([$m6trim_sbox xMin] + [$m6trim_sbox xMax]) / 2}]
      set cy [expr {([$m6trim_sbox yMin] + [$m6trim_sbox yMax]) / 2}]
      foreach m6trim_cut $m6trim_cuts {
        lassign $m6trim_cut a b c d
        if {$cx >= $a && $cx <= $c && $cy >= $b && $cy <= $d} {
          dict set m6trim_vias [$m6trim_sbox getId] 1
          break
        }
      }
    }
  }
}

# Cut them
foreach m6trim_id [dict keys $m6trim_vias] {
  odb::dbSBox_destroy [odb::dbSBox_getSBox $m6trim_block $m6trim_id]
}
set m6trim_kept 0
dict for {m6trim_id m6trim_entry} $m6trim_straps {
  lassign $m6trim_entry m6trim_swire y0 y1 m6trim_pieces
  odb::dbSBox_destroy [odb::dbSBox_getSBox $m6trim_block $m6trim_id]
  foreach m6trim_piece $m6trim_pieces {
    lassign $m6trim_piece a b
    if {$b > $a} {
      odb::dbSBox_create $m6trim_swire $m6trim_m6 $a $y0 $b $y1 STRIPE
      incr m6trim_kept
    }
  }
}
puts "Partition M6 trim: [dict size $m6trim_straps] M6 straps cut at the partition edges, $m6trim_kept pieces kept outside them, [dict size $m6trim_vias] vias removed"
