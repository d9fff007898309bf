# Clock tree set-up

# Estimate clock wires on M5
# The platform's clock estimate uses far more resistance than the M5 that
# the tree is routed on.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own. They go
# back on an early tap once the register tree stands (sram_clock.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# Take the partition clock pins off the tree
# They go on a trunk of their own once the band's tree stands (clock_trunk.tcl).
set ::port_clock_pins {}
if {[env_var_equals CLOCK_TRUNK 1]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lnk_port"} continue
    set pin [$inst findITerm clk_link]
    lappend ::port_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
  puts "Clock tree: [llength $::port_clock_pins] partition clock pins taken off the tree"
}
