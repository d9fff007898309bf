# Scan chains reordered by clock leaf

# Reorder each chain after the clock tree so that neighbours in a chain
# share a leaf net. Their clocks then arrive together, and the shift paths,
# which have no logic, keep their hold without buffers. Each chain keeps its
# flops and its ports.
set block [ord::get_db_block]
set ::strip [expr {round($::env(SCAN_STRIP_UM) * 1000)}]

# Scan flop whose SI a net feeds, directly or through buffers
set ::shift_buffers {}
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $cell
      }
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend ::shift_buffers $cell
        lappend pending [[$cell findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

# Serpentine place of a point over horizontal strips
proc place_key {x y} {
  set row [expr {$y / $::strip}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

foreach {clock chains} $::env(SCAN_CHAINS) {
 foreach chain $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "Scan reorder: no port scan_in\[$chain\]"
  }
  # Follow the chain from its port, through any port buffer
  set net [$bterm getNet]
  set first "NULL"
  while {$net ne "NULL" && [set first [next_flop $net]] eq "NULL"} {
    set buffer "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} break
    set net [[$buffer findITerm Y] getNet]
  }
  if {$first eq "NULL"} {
    error "Scan reorder: chain $chain has no first flop"
  }
  set members [list $first]
  set seen [dict create [$first getName] 1]
  while {[set next [next_flop [[[lindex $members end] findITerm QN] getNet]]] ne "NULL"} {
    if {[dict exists $seen [$next getName]]} {
      error "Scan reorder: chain $chain loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend members $next
  }
  set last [lindex $members end]
  set out_net [[$last findITerm QN] getNet]

  # Check that the last flop drives its scan_out
  set out_loads {}
  foreach iterm [$out_net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} continue
    set probe [[$cell findITerm Y] getNet]
    while {$probe ne "NULL"} {
      if {[llength [$probe getBTerms]] && [string match "scan_out*" [[lindex [$probe getBTerms] 0] getName]]} {
        lappend out_loads $iterm
        break
      }
      set follow "NULL"
      foreach load [$probe getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set follow [[[$load getInst] findITerm Y] getNet]
        }
      }
      set probe $follow
    }
  }
  foreach bterm [$out_net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend out_loads $bterm
    }
  }
  if {[llength $out_loads] != 1} {
    error "Scan reorder: chain $chain reaches its scan_out [llength $out_loads] times"
  }

  # Group by leaf net, groups and members in serpentine order
  # The first and last flops keep their places, so that the port buffers,
  # and any buffer that the last flop shares with its own loads, stay as
  # they are.
  set head [lindex $members 0]
  set middle [lrange $members 1 end-1]
  set groups {}
  foreach inst $middle {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf insts} $groups {
    set xs 0
    set ys 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $insts]
    set sorted [lsort -index 0 -command {apply {{a b} {
      foreach u $a v $b { if {$u != $v} { return [expr {$u < $v ? -1 : 1}] } }
      return 0
    }}} [lmap inst $insts {list [place_key {*}[$inst getLocation]] $inst}]]
    lappend ranked [list [place_key [expr {$xs / $count}] [expr {$ys / $count}]] [lmap pair $sorted {lindex $pair 1}]]
  }
  set ordered [list $head]
  foreach group [lsort -index 0 -command {apply {{a b} {
      foreach u $a v $b { if {$u != $v} { return [expr {$u < $v ? -1 : 1}] } }
      return 0
    }}} $ranked] {
    lappend ordered {*}[lindex $group 1]
  }

  lappend ordered $last

  # Stitch the middle again
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    [[lindex $ordered $i] findITerm SI] connect [[[lindex $ordered [expr {$i - 1}]] findITerm QN] getNet]
  }
  puts "Scan reorder: chain $chain on $clock, [llength $ordered] flops in [dict size $groups] leaf groups"
 }
}

# Remove the buffers that the old order left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach cell [lsort -unique $::shift_buffers] {
    if {[catch {$cell getName}]} continue
    set net [[$cell findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $cell
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set ::shift_buffers [lsearch -all -inline -not -exact $::shift_buffers $cell]
    incr removed
    set again 1
  }
}
puts "Scan reorder: $removed buffers left without loads removed"
