# Pin rows along an edge

# Expand port names to their bits in declared order, most significant bit first.
proc port_bits {ports} {
  set block [ord::get_db_block]
  set bits {}
  foreach port $ports {
    if {[$block findBTerm $port] ne "NULL"} {
      lappend bits $port
      continue
    }
    set found {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^$port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend found [list $index [$bterm getName]]
      }
    }
    if {$found eq {}} {
      error "Pins: no port named $port"
    }
    foreach entry [lsort -integer -decreasing -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spread pins evenly between two points of one edge, in list order, each on its own
# track. West and east edges run north to south, south and north edges west to east.
proc place_pin_row {pins edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {[$die dx] / 1000.0}]
  set height [expr {[$die dy] / 1000.0}]
  if {$edge in {west east}} {
    set layer $::pin_layer_horizontal
    set size {0.192 0.024}
  } else {
    set layer $::pin_layer_vertical
    set size {0.024 0.192}
  }
  set pitch 0.048
  set offset 0.012

  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  if {abs($step) < 2 * $pitch} {
    error "Pins: $count pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
