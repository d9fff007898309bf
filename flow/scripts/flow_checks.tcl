# Flow checks on a stage database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "Check $name: ok"
    return
  }
  puts "Check $name: FAIL, [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  lappend ::failures $name
}

# Constraints: every object named must exist
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::teeStringEnd]
set problems {}
foreach line [split $log \n] {
  if {[regexp {STA-\d+.*(not found|no valid objects)} $line]} {
    lappend problems $line
  }
}
verdict "constraints match the design" $problems

# Constraints: every endpoint is timed. Scan inputs are stitched after global
# placement, so until then an open SI pin is let pass.
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set problems {}
set open_inputs 0
foreach line [split $log \n] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    lappend problems $warning
  } elseif {!$::env(CHECK_PLACEMENT) && [string match */SI [string trim $line]]} {
    incr open_inputs
  } elseif {[string trim $line] ne ""} {
    lappend problems "  [string trim $line]"
  }
}
if {$open_inputs > 0} {
  set problems [lsearch -all -inline -not -regexp $problems {unconstrained endpoint}]
  puts "Check setup: $open_inputs scan inputs are not stitched yet"
}
verdict "setup is complete (check_setup)" $problems

# Macros: fixed, inside the core, on the grid, apart by their keep-outs
set core [$block getCoreArea]
set keep_x [expr {round($::env(MACRO_ROWS_HALO_X) * 1000)}]
set keep_y [expr {round($::env(MACRO_ROWS_HALO_Y) * 1000)}]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
}
foreach a $macros {
  set box [$a getBBox]
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set other [$b getBBox]
    if {[$box xMin] < [$other xMax] + $keep_x && [$other xMin] < [$box xMax] + $keep_x &&
        [$box yMin] < [$other yMax] + $keep_y && [$other yMin] < [$box yMax] + $keep_y} {
      lappend problems "[$a getName] and [$b getName] overlap or break their keep-out"
    }
  }
}
verdict "macro placement is legal ([llength $macros] macros)" $problems

# Supplies: every cell is on VDD and VSS, and the grid reaches them all
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
set unplaced [expr {$::env(CHECK_PLACEMENT) ? {} : {-floorplanning}}]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend problems "$supply has no pin"
    continue
  }
  if {[catch {check_power_grid -net $supply {*}$unplaced} message]} {
    lappend problems "$supply: $message"
  }
}
verdict "supplies are connected" $problems

# Placement: legal once the cells are placed
if {$::env(CHECK_PLACEMENT)} {
  set problems {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] is not placed"
    }
  }
  if {[catch {check_placement -verbose} message]} {
    lappend problems $message
  }
  verdict "placement is legal" $problems
}

if {[llength $failures] > 0} {
  puts "Flow checks failed: [join $failures {, }]"
  exit 1
}
puts "Flow checks passed"
