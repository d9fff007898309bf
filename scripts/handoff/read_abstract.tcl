# Read-back of the abstract and a timing view

source [file dirname [info script]]/common.tcl
set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
set views [setting HANDOFF_VIEWS]
open_report abstract_$corner $level

# Read the platform's technology, cells and SRAMs, then the level's abstract
set platform [platform_lefs $level]
foreach file $platform {
  attempt {read_lef $file}
}
say "  [llength $platform] platform LEFs, technology [lindex $platform 0]"
set lef [input_file $views/$level.lef]
attempt {read_lef $lef}
say "  abstract $lef"

# Read the cells' Liberty at the corner, then the level's view
suppress_message STA 1212
set cells [corner_liberty $level [corner_role $corner]]
foreach file $cells {
  attempt {read_liberty $file}
}
say "  [llength $cells] cell and SRAM Liberty files at $corner"
set liberty [input_file $views/${level}_$corner.lib]
attempt {read_liberty $liberty}
say "  timing view $liberty"

# Collect the abstract's signal pins
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  cannot_run "$lef has no macro $level"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
say [format "  macro %s, class %s, %.3f x %.3f um" $level [$master getType] \
       [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
set lef_pins {}
set supplies {}
set shapeless 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  if {![llength [$mterm getMPins]]} {
    incr shapeless
  }
}
say "  abstract signal pins [dict size $lef_pins], supplies [join $supplies { }]"

# Collect the timing view's pins, buses bit by bit
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
  cannot_run "$liberty gives [llength $cell] cells named $level"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} continue
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set arcs [llength [[sta::get_lib_cell_error cell $cell] timing_arc_sets]]
say "  timing view pins [dict size $lib_pins], $arcs timing arc sets"

# Compare pin by pin. write_timing_model gives the supplies as plain input
# pins, so a timing view pin named as a supply of the abstract is accepted.
set missing_lib {}
set missing_lef {}
set direction {}
dict for {name way} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    lappend missing_lib $name
  } elseif {[dict get $lib_pins $name] ne $way} {
    lappend direction "$name ($way, [dict get $lib_pins $name])"
  }
}
dict for {name way} $lib_pins {
  if {![dict exists $lef_pins $name] && $name ni $supplies} {
    lappend missing_lef $name
  }
}
foreach {label names} [list "abstract pins not in the timing view" $missing_lib \
                         "timing view pins not in the abstract" $missing_lef \
                         "pins of another direction" $direction] {
  foreach name [lrange $names 0 9] {
    say "    $label: $name"
  }
}

say ""
judge "abstract pins not in the timing view" [llength $missing_lib] max 0 ""
judge "timing view pins not in the abstract" [llength $missing_lef] max 0 ""
judge "pins of another direction" [llength $direction] max 0 ""
judge "abstract pins without a shape" $shapeless max 0 ""
judge "timing arc sets" $arcs min 1 ""
finish
