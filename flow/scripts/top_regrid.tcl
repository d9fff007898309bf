# Rebuild the top's supply grid on a placed database
#
# The grid enters neither placement nor the clock tree: the placer and the
# tree builder see the rows and the M1 and M2 rails, which do not change, and
# no signal is routed before global route. A grid change found after the tree
# stage (top-route-5) is therefore applied to that stage's database instead of
# a new run from the floorplan: every special wire of VDD and VSS is ripped up,
# and the grid of top_pdn.tcl is built again, with the same cuts at the
# partition edges that POST_PDN_TCL makes at the floorplan.
#
# Reads REGRID_IN, writes REGRID_OUT; FLOW_DIR names the flow folder and
# STRAP_TRIM_UM is the configuration's (flow/lnk_top/config.mk).
foreach regrid_var {REGRID_IN REGRID_OUT FLOW_DIR STRAP_TRIM_UM} {
  if {![info exists ::env($regrid_var)]} {
    error "Top regrid: $regrid_var is not set"
  }
}
read_db $::env(REGRID_IN)
set regrid_block [ord::get_db_block]

proc regrid_count {block} {
  set counts {}
  foreach name {VDD VSS} {
    set wires 0
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} { incr vias } else { incr wires }
      }
    }
    lappend counts "$name $wires boxes $vias vias"
  }
  return [join $counts ", "]
}

puts "Top regrid: before, [regrid_count $regrid_block]"
# The supply pins go too: pdngen draws the M9 straps as those pins, and
# leaves them out where the nets already have pins
foreach regrid_name {VDD VSS} {
  set regrid_net [$regrid_block findNet $regrid_name]
  foreach regrid_swire [$regrid_net getSWires] {
    odb::dbSWire_destroy $regrid_swire
  }
  foreach regrid_bterm [$regrid_net getBTerms] {
    foreach regrid_bpin [$regrid_bterm getBPins] {
      odb::dbBPin_destroy $regrid_bpin
    }
  }
}
puts "Top regrid: ripped up, [regrid_count $regrid_block]"

source $::env(FLOW_DIR)/scripts/top_pdn.tcl
pdngen
source $::env(FLOW_DIR)/scripts/top_post_pdn.tcl
puts "Top regrid: after, [regrid_count $regrid_block]"

# Every layer of the grid must be back, M9 with it
foreach regrid_name {VDD VSS} {
  set regrid_layers {}
  foreach regrid_swire [[$regrid_block findNet $regrid_name] getSWires] {
    foreach regrid_sbox [$regrid_swire getWires] {
      if {![$regrid_sbox isVia]} {
        dict incr regrid_layers [[$regrid_sbox getTechLayer] getName]
      }
    }
  }
  foreach regrid_layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $regrid_layers $regrid_layer]} {
      error "Top regrid: $regrid_name has no $regrid_layer straps"
    }
  }
  set regrid_pins 0
  foreach regrid_bterm [[$regrid_block findNet $regrid_name] getBTerms] {
    incr regrid_pins [llength [$regrid_bterm getBPins]]
  }
  puts "Top regrid: $regrid_name boxes by layer: $regrid_layers, $regrid_pins pin shapes"
}
write_db $::env(REGRID_OUT)
