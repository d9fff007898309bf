# Netlist from a placed or routed database

read_db $::env(SCAN_DB)

# Leave out the physical cells, which have no logic model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Netlist: $::env(SCAN_NETLIST)"
