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

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
