# Top after global placement

# Move each partition's reset stage beside its rst_link_n pin
# The stage's input may travel a whole cycle from the band, but its output
# feeds the partition's reset synchronizer and, through it, net_rx_valid.
set block [ord::get_db_block]
for {set port 0} {$port < 8} {incr port} {
  set box [[[$block findInst u_port$port] findITerm rst_link_n] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_port_reset\[$port\].u_stage/" $name] == 0} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {!$moved} {
    error "Reset stages: nothing found for port $port"
  }
  puts "Reset stages: $moved cells of port $port moved to ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Take the port buffers off the ports beside a partition pin
# Each partition spans the die, so the 1 um between its edge and the die edge
# holds no row, and these buffers were placed in the channels, up to 40 um
# along the edge from both pins. The partition buffers each of these pins
# itself, against the same driver and load as the top's port.
set reach [expr {round($::env(PORT_FEED_REACH_UM) * 1000)}]
set feeds {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffers [lmap iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$cell getName]]} continue
    set cell
  }]
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
  set buffer [lindex $buffers 0]
  set other [expr {[$bterm getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
  set pins [$other getITerms]
  if {[llength $pins] != 2 || [llength [$other getBTerms]]} continue
  set partition ""
  foreach iterm $pins {
    if {[[$iterm getInst] getMaster] eq [[$block findInst u_port0] getMaster]} {
      set partition $iterm
    }
  }
  if {$partition eq ""} continue
  set port_box [$bterm getBBox]
  lassign [$partition getAvgXY] - x y
  if {abs([$port_box xMin] - $x) + abs([$port_box yMin] - $y) > $reach} continue
  lappend feeds [$buffer getName]
}
if {![llength $feeds]} {
  error "Port feeds: no port buffer found beside a partition pin"
}
remove_buffers {*}$feeds
puts "Port feeds: [llength $feeds] port buffers beside partition pins removed"

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
