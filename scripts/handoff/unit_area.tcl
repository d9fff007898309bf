# Cells and area by unit

source [file dirname [info script]]/common.tcl
set level [setting UNIT_LEVEL]
set database [input_file [setting UNIT_DB]]
set table [setting UNIT_TABLE]
set ::check_name "unit area"
puts "unit area of $level from $database"
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Name the unit of an instance: the RTL's submodule under the level, two deep
# below the wrappers that hold only submodules. The name decides, because the
# scan swap leaves its flops in the level's own module. Cells named outside
# the level's submodules were added by the flow and are named by kind; the
# clock tree names its buffers after their nets (clkbuf_leaf_12_u_tx/...).
set wrappers {u_tx u_rx u_band}
set children [lmap child [[$block getTopModule] getChildren] {string map {\\ {}} [$child getName]}]
proc unit_of {inst} {
  set name [$inst getName]
  set parts [split [string map {\\ {}} $name] /]
  if {[llength $parts] == 1 || [lindex $parts 0] ni $::children} {
    switch -regexp -- $name {
      {^hold\d+$}              { return "(hold repair)" }
      {^(input|output)\d+$}    { return "(port buffers)" }
      {^(clk|clock|cts|sram_clock|trunk)} { return "(clock tree)" }
      default                  { return "(timing repair and other)" }
    }
  }
  set depth [expr {[lindex $parts 0] in $::wrappers && [llength $parts] > 2 ? 2 : 1}]
  return [join [lrange $parts 0 [expr {$depth - 1}]] /]
}

# Sum cells, flops and area of each unit; macros, partitions and
# physical-only cells are counted apart
set units {}
set copies {}
set sram_count 0
set sram_area 0.0
set physical_count 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] eq "BLOCK"} {
    if {[string match fakeram* $name]} {
      incr sram_count
      set sram_area [expr {$sram_area + $area}]
    } else {
      incr partitions
    }
    continue
  }
  if {[physical_only $name]} {
    incr physical_count
    continue
  }
  # Merge numbered copies (u_bank0 to u_bank7) into one row
  set copy [unit_of $inst]
  set unit [regsub -all {\d+} $copy *]
  dict set copies $unit $copy 1
  set flop [regexp {^(DFF|SDF|ASYNC_DFF)} $name]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0.0]
  }
  lassign [dict get $units $unit] cells flops unit_area
  dict set units $unit [list [incr cells] [expr {$flops + $flop}] [expr {$unit_area + $area}]]
}
if {![dict size $units]} {
  cannot_run "$database holds no standard cells"
}

# Write one row a unit
file mkdir [file dirname $table]
set out [open $table w]
puts $out "# level $level"
puts $out "# database [file tail $database]"
puts $out "# estimate [platform_value $level CELL_ESTIMATE]"
puts $out "# srams $sram_count [format %.1f $sram_area]"
puts $out "# partitions $partitions"
puts $out "# physical $physical_count"
dict for {unit figures} $units {
  set count [dict size [dict get $copies $unit]]
  puts $out [join [list $unit $count {*}[lrange $figures 0 1] [format %.2f [lindex $figures 2]]] \t]
}
close $out
puts "  [dict size $units] units, $physical_count physical-only cells, $sram_count SRAMs, $partitions partitions"
puts "  $table"
