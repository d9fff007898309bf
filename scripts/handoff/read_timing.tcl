# Read-back of the netlist, parasitics and constraints

source [file dirname [info script]]/common.tcl
set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
set mode [setting HANDOFF_MODE]
set views [setting HANDOFF_VIEWS]
open_report timing_${mode}_$corner $level

# Read the platform's LEFs and the corner's Liberty, with the partition's
# views at the top
foreach file [platform_lefs $level] {
  attempt {read_lef $file}
}
suppress_message STA 1212
set liberty [handoff_liberty $level $corner]
foreach file $liberty {
  attempt {read_liberty $file}
}
say "  $corner: [llength $liberty] Liberty files"

# Link the netlist, and refuse a cell without a timing model
set netlist [input_file $views/$level.v]
attempt {read_verilog $netlist}
attempt {link_design $level}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    cannot_run "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
  }
}
say "  netlist $netlist, $leaves leaf instances"

# Read the mode's constraints, then the parasitics
set sdc [input_file $views/${level}_${mode}_$corner.sdc]
attempt {read_sdc $sdc}
say "  constraints $sdc, [llength [all_clocks]] clocks"
set spef [input_file $views/${level}_$corner.spef]
read_parasitics $spef
say "  parasitics $spef"

# Count drivers with loads but without parasitics; an unused SRAM output has
# no net to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
set unannotated {}
set partial {}
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq ""} {
      cannot_run "unparsed annotation report line: $line"
    }
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
      set pin [get_ports -quiet $driver]
    }
    if {![llength $pin]} {
      cannot_run "annotation report names $driver, which is not found"
    }
    if {$section eq "partial"} {
      lappend partial $driver
    } elseif {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      lappend unannotated $driver
    }
  } elseif {![regexp {^(  \S+)?$} $line]} {
    cannot_run "unparsed annotation report line: $line"
  }
}
if {$section ne "partial"} {
  cannot_run "no annotation report"
}
foreach driver [lrange [concat $unannotated $partial] 0 9] {
  say "    not annotated: $driver"
}

# Check the constraints for unclocked registers, missing port delays, loops
# and the like. Unconstrained endpoints are listed for the summary instead,
# because case analysis in one mode stops checks that the other mode times.
sta::redirect_string_begin
check_setup -verbose
set setup_lines [lsearch -all -inline -not -regexp [split [sta::redirect_string_end] \n] {^\s*$}]
set findings 0
set endpoints {}
set kind ""
foreach line $setup_lines {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)$} $line -> verb count what]} {
    set kind [expr {[string match "unconstrained endpoint*" $what] ? "endpoint" : "other"}]
    if {$kind eq "other"} {
      incr findings $count
      say "    check_setup: $line"
    }
  } elseif {[regexp {^  (\S+)$} $line -> name] && $kind ne ""} {
    if {$kind eq "endpoint"} {
      lappend endpoints $name
    } elseif {$findings <= 20} {
      say "    check_setup: $line"
    }
  } else {
    cannot_run "unparsed check_setup line: $line"
  }
}
set listing $::check_folder/unconstrained_${mode}_$corner.txt
set stream [open $listing w]
puts -nonewline $stream [join [concat $endpoints {""}] \n]
close $stream
say "  unconstrained endpoints [llength $endpoints], listed in $listing for the summary"

# Note the worst slack, which sign-off judges
say [format "  worst setup slack %.1f ps, worst hold slack %.1f ps (not judged here)" \
       [sta::worst_slack -max] [sta::worst_slack -min]]

say ""
judge "drivers with loads but no parasitics" [llength $unannotated] max 0 ""
judge "drivers with loads partly unannotated" [llength $partial] max 0 ""
judge "check_setup findings" $findings max 0 ""
finish
