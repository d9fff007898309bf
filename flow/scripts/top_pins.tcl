# Top pins

source $::env(FLOW_DIR)/scripts/pin_rows.tcl
set ::pin_layer_horizontal M4
set ::pin_layer_vertical M5
set block [ord::get_db_block]
set die [$block getDieArea]

# Put each network and PHY pin level with the partition pin that it feeds
proc place_beside {port edge ports} {
  set block [ord::get_db_block]
  set partition [$block findInst u_port$port]
  set x [expr {$edge eq "west" ? 0 : [[$block getDieArea] dx] / 1000.0}]
  foreach pin [port_bits $ports] {
    set iterm "NULL"
    foreach candidate [[[$block findBTerm $pin] getNet] getITerms] {
      if {[$candidate getInst] eq $partition} { set iterm $candidate }
    }
    if {$iterm eq "NULL"} {
      error "Pins: $pin does not reach u_port$port"
    }
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2000.0}]
    place_pin -pin_name $pin -layer $::pin_layer_horizontal -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
  }
}

foreach port {0 1 2 3 4 5 6 7} {
  place_beside $port west [list net${port}_tx_valid net${port}_tx_ready net${port}_tx_data \
    net${port}_rx_valid net${port}_rx_ready net${port}_rx_data]
  place_beside $port east [list phy${port}_tx_data clk_rx$port rst_rx${port}_n \
    phy${port}_rx_valid phy${port}_rx_data]
}

# APB, reset and test pins on the band's west edge, clk_link in the middle of the east edge
set band_top [expr {[[[$block findInst u_port3] getBBox] yMin] / 1000.0}]
set band_bottom [expr {[[[$block findInst u_port4] getBBox] yMax] / 1000.0}]
place_pin_row [port_bits {rst_link_n scan_en test_mode scan_in scan_out pclk presetn
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}] \
  west [expr {$band_top - 4}] [expr {$band_bottom + 4}]
set middle [expr {[$die dy] / 2000.0}]
place_pin_row clk_link east [expr {$middle - 0.5}] [expr {$middle + 0.5}]
