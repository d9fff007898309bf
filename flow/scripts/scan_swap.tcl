# Scan flop swap

# Swap in the synthesized database, before any stage reads the constraints:
# instances made afresh would drop out of exceptions already read.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# List the reset synchronizer instances from the synthesized netlist
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set exempt {}
foreach {- path} [regexp -all -inline -line {^module \\?lnk_reset_sync\$[^.]+\.(\S+)\s*\(} [read $netlist]] {
  lappend exempt "[string map {. /} $path]/"
}
close $netlist
puts "Scan swap: [llength $exempt] reset synchronizers exempt: $exempt"

set scan_en [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and threshold. Both have
# QN = !D in capture, so the functional polarity is unchanged. The chain itself
# inverts at every stage, because SI also reaches QN inverted.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue

  set name [$inst getName]
  set skip 0
  foreach prefix $exempt {
    if {[string first $prefix $name] == 0} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan swap: $swapped flops replaced, $kept kept in reset synchronizers"

# Fail on any plain flop that is left outside the synchronizers
set plain 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
  set inside 0
  foreach prefix $exempt {
    if {[string first $prefix [$inst getName]] == 0} { set inside 1 }
  }
  if {!$inside} {
    puts "Scan swap: no scan twin for [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "Scan swap: $plain flops outside reset synchronizers have no scan twin"
}

write_db $::env(RESULTS_DIR)/1_synth.odb
