# Channels between the partitions and the band

source [file dirname [info script]]/common.tcl
set level lnk_top
set database [input_file [setting CHECK_DB $project_root/build/flow/$level/results/asap7/$level/base/6_final.odb]]
open_report channels $level
say "  database $database"
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Find the partition copies and the band, taken as the box around its SRAMs
set stack {}
set band {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]
  if {[$master getName] eq "lnk_port"} {
    lappend stack [list [$inst getName] {*}$edges]
  } elseif {[string match fakeram* [$master getName]]} {
    if {![llength $band]} {
      set band $edges
    }
    set band [list [expr {min([lindex $band 0], [lindex $edges 0])}] [expr {min([lindex $band 1], [lindex $edges 1])}] \
                [expr {max([lindex $band 2], [lindex $edges 2])}] [expr {max([lindex $band 3], [lindex $edges 3])}]]
  }
}
if {[llength $stack] != 8} {
  cannot_run "found [llength $stack] copies of lnk_port, not 8"
}
if {![llength $band]} {
  cannot_run "found no SRAM in the band"
}
lappend stack [list band {*}$band]

# Measure each gap from the north, between neighbours that overlap in x
set stack [lsort -real -decreasing -index 2 $stack]
foreach object $stack {
  lassign $object name x0 y0 x1 y1
  say [format "  %-8s x %8.3f to %8.3f  y %8.3f to %8.3f um" $name $x0 $x1 $y0 $y1]
}
say ""
foreach upper [lrange $stack 0 end-1] lower [lrange $stack 1 end] {
  lassign $upper upper_name ux0 uy0 ux1 uy1
  lassign $lower lower_name lx0 ly0 lx1 ly1
  if {min($ux1, $lx1) <= max($ux0, $lx0)} {
    cannot_run "$upper_name and $lower_name do not face each other"
  }
  set gap [expr {$uy0 - $ly1}]
  judge "channel $upper_name to $lower_name" $gap max $limit(channel_um) um
  if {$gap < 0} {
    judge "$upper_name clear of $lower_name" $gap min 0 um
  }
}
finish
