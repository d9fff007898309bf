# Hand-off helpers

source [file dirname [file dirname [file normalize [info script]]]]/checks/common.tcl

# Corner of the hand-off views by its sign-off name
proc corner_role {corner} {
  if {![dict exists {SS slow TT typical FF fast} $corner]} {
    cannot_run "unknown corner $corner"
  }
  return [dict get {SS slow TT typical FF fast} $corner]
}

# Technology, cell and SRAM LEFs of the platform. The top's own abstract of
# the partition is left out, and the hand-off abstract in HANDOFF_PORT_LEF, if
# set, goes in its place.
proc platform_lefs {level} {
  set files [list [platform_value $level TECH_LEF] [platform_value $level SC_LEF]]
  foreach file [platform_value $level ADDITIONAL_LEFS] {
    if {![string match *lnk_port* [file tail $file]]} {
      lappend files $file
    }
  }
  foreach file [setting HANDOFF_PORT_LEF ""] {
    lappend files $file
  }
  return [lmap file $files {input_file $file}]
}

# Liberty of a corner, with the partition's view at the top
proc handoff_liberty {level corner} {
  set files [corner_liberty $level [corner_role $corner]]
  foreach file [setting HANDOFF_PORT_LIBERTY ""] {
    lappend files [input_file $file]
  }
  return $files
}

# Read parasitics with the divider that the file declares
proc read_parasitics {spef} {
  if {[catch {exec grep -m 1 {^\*DIVIDER} $spef} line]} {
    cannot_run "$spef has no DIVIDER line"
  }
  sta::set_path_divider [lindex $line 1]
  attempt {read_spef $spef}
  sta::set_path_divider /
}
