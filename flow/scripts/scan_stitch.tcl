# Scan chains by location

set block [ord::get_db_block]

# Follow a clock net back through clock gates and buffers to its port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Paths of the synchronizer instances, whose flops never end a chain
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set ::synchronizers {}
foreach {- path} [regexp -all -inline -line {^module \\?lnk_sync\$[^.]+\.(\S+)\s*\(} [read $netlist]] {
  lappend ::synchronizers "[string map {. /} $path]/"
}
close $netlist

proc in_synchronizer {name} {
  foreach prefix $::synchronizers {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# Sort the scan flops of each clock into serpentine order over horizontal strips
set strip [expr {round($::env(SCAN_STRIP_UM) * 1000)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "Scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Drive a scan output from a chain's last flop, keeping the port buffer
proc connect_scan_out {name net} {
  set port_net [scan_port_net $name]
  set load [[ord::get_db_block] findBTerm $name]
  while {1} {
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set load [$cell findITerm A]
    set port_net [$load getNet]
  }
  $load disconnect
  $load connect $net

  # Remove the tie cell that drove the port before
  set left [$port_net getITerms]
  if {[llength $left] == 1 && [llength [$port_net getBTerms]] == 0} {
    set cell [[lindex $left 0] getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $port_net
    }
  }
}

# Feed a chain's first flop from its scan input through a buffer beside the
# port, as the flow buffers every other input before the chains exist
proc connect_scan_in {name iterm} {
  set block [ord::get_db_block]
  set port_net [scan_port_net $name]
  foreach load [$port_net getITerms] {
    set cell [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
      $iterm connect [[$cell findITerm Y] getNet]
      return
    }
  }
  set index [regsub -all {\D} $name ""]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  set bbox [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$bbox xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$bbox yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
}

# Cut each clock's flops into its chains and stitch QN to SI
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "Scan stitch: no scan flops on $clock"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend ordered [lindex $entry 2]
  }
  set total [llength $ordered]
  set count [llength $chains]
  set first 0
  foreach chain $chains {
    set last [expr {$first + ($total - $first) / $count - 1}]
    set members [lrange $ordered $first $last]

    # End on a flop outside the synchronizers
    set tail [expr {[llength $members] - 1}]
    while {[in_synchronizer [[lindex $members $tail] getName]]} {
      incr tail -1
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    connect_scan_in scan_in\[$chain\] [[lindex $members 0] findITerm SI]
    for {set i 1} {$i < [llength $members]} {incr i} {
      set previous [[[lindex $members [expr {$i - 1}]] findITerm QN] getNet]
      [[lindex $members $i] findITerm SI] connect $previous
    }
    connect_scan_out scan_out\[$chain\] [[[lindex $members end] findITerm QN] getNet]

    puts "Scan stitch: chain $chain on $clock, [llength $members] flops"
    set first [expr {$last + 1}]
    incr count -1
  }
}
