# Clock trunk procedures, shared by the trunk and by the reset feed after the tree

# Build the trunk's buffers from their own numbers, above any already placed
proc trunk_first_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_trunk_(\d+)$} [$inst getName] -> index]} {
      set count [expr {max($count, $index + 1)}]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_trunk_net_(\d+)$} [$net getName] -> index]} {
      set count [expr {max($count, $index + 1)}]
    }
  }
  return $count
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Rising clk_link arrival at a pin at one corner, in seconds
proc trunk_arrival {name corner} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk_link \\^ \\(clock prop\\)" [$path tag]]} {
      set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
    }
  }
  $paths finish
  if {$late eq ""} {
    error "Clock trunk: no clk_link edge reaches $name at the $corner corner"
  }
  return $late
}

# Update the timing, after new wires or only new masters
# The path iterator reads arrivals as they stand, so the search must be run
# again after every change.
proc trunk_refresh {} {
  sta::worst_slack_cmd max
}

# A routed ECO keeps the parasitics that it read from the routed wires
# (::trunk_keep_parasitics), so its new short nets count their pin loads only.
proc trunk_update {} {
  if {![info exists ::trunk_keep_parasitics] || !$::trunk_keep_parasitics} {
    estimate_parasitics -placement
  }
  trunk_refresh
}

# Place a new buffer on a row near a point, fed by one net and driving another
proc trunk_buffer {master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clock_trunk_$::trunk_count]
  incr ::trunk_count
  set row_y [expr {1080 + round(($y * 1000 - 1080) / 270.0) * 270}]
  set site_x [expr {round($x * 1000 / 54.0) * 54}]
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc trunk_net {} {
  set net [odb::dbNet_create [ord::get_db_block] clock_trunk_net_$::trunk_count]
  $net setSigType CLOCK
  return $net
}

# Insert stages between a net and some of its loads, beside a point
proc trunk_insert {net loads count master x y} {
  set added {}
  for {set i 0} {$i < $count} {incr i} {
    set output [trunk_net]
    foreach load $loads {
      $load connect $output
    }
    lappend added [trunk_buffer $master [expr {$x + ($i % 8) * 1.08}] [expr {$y + ($i / 8) * 0.27}] $net $output]
    set net $output
  }
  return $added
}

# Delay some loads of a net by a counted chain of delay buffers beside a
# point, until a pin behind them sees the clock at a target arrival at SS
# A full timing update takes about half a minute at the top, so the count
# follows from the third stage's delay rather than from a stage at a time.
# The first stage also sharpens the edge at the loads, so it says little.
proc trunk_delay {net loads measure target master x y} {
  set before [trunk_arrival $measure slow]
  set delay_stages [trunk_insert $net $loads 2 $master $x $y]
  trunk_update
  set two [trunk_arrival $measure slow]
  set last [[[lindex $delay_stages end] findITerm Y] getNet]
  lappend delay_stages {*}[trunk_insert $last $loads 1 $master [expr {$x - 2.16}] $y]
  trunk_update
  set three [trunk_arrival $measure slow]
  set step [expr {$three - $two}]
  if {$step < 1e-12} {
    error "Clock trunk: a delay stage adds [ps $step] ps"
  }
  set count [expr {max(0, round(($target - $three) / $step))}]
  if {[llength $delay_stages] + $count > 60} {
    error "Clock trunk: $measure needs [expr {[llength $delay_stages] + $count}] delay stages"
  }
  puts "Clock trunk: $measure at [ps $before] ps, [ps $two] ps after two stages and [ps $three] ps after three, [expr {$count + 3}] stages for [ps $target] ps"
  if {$count > 0} {
    set last [[[lindex $delay_stages end] findITerm Y] getNet]
    lappend delay_stages {*}[trunk_insert $last $loads $count $master [expr {$x - 4.32}] [expr {$y + 0.54}]]
    trunk_update
  }

  # Count again from the mean stage, since long chains fall short of the third stage's delay
  for {set round 0} {$round < 2} {incr round} {
    set now [trunk_arrival $measure slow]
    set average [expr {($now - $before) / [llength $delay_stages]}]
    set more [expr {round(($target - $now) / $average)}]
    puts "Clock trunk: $measure at [ps $now] ps after [llength $delay_stages] stages, [ps $average] ps a stage"
    if {$more <= 0} break
    if {[llength $delay_stages] + $more > 60} {
      error "Clock trunk: $measure needs [expr {[llength $delay_stages] + $more}] delay stages"
    }
    set last [[[lindex $delay_stages end] findITerm Y] getNet]
    lappend delay_stages {*}[trunk_insert $last $loads $more $master [expr {$x - 4.32}] [expr {$y + 1.08 + $round * 0.54}]]
    trunk_update
  }

  # Take out the stages that the short nets between them made too many
  set average [expr {([trunk_arrival $measure slow] - $before) / [llength $delay_stages]}]
  set extra [expr {min([llength $delay_stages] - 1, round(([trunk_arrival $measure slow] - $target) / $average))}]
  for {set i 0} {$i < $extra} {incr i} {
    set inst [lindex $delay_stages 1]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set delay_stages [lreplace $delay_stages 1 1]
  }
  if {$extra > 0} {
    trunk_update
  }
  return $delay_stages
}

# Arrivals of every partition pin at both corners
proc trunk_pins {} {
  set found {}
  foreach name [lsort [dict keys $::trunk_chains]] {
    dict set found $name [list [trunk_arrival $name/clk_link slow] [trunk_arrival $name/clk_link fast]]
  }
  return $found
}

proc trunk_table {label} {
  set arrivals [trunk_pins]
  puts "Clock trunk: partition pins, $label"
  puts [format "  %-8s %10s %10s %7s" pin "SS (ps)" "FF (ps)" stages]
  dict for {name times} $arrivals {
    puts [format "  %-8s %10s %10s %7d" $name [ps [lindex $times 0]] [ps [lindex $times 1]] \
      [llength [dict get $::trunk_chains $name]]]
  }
  foreach index {0 1} corner {SS FF} {
    set values [lmap {name times} $arrivals {lindex $times $index}]
    puts [format "  %s window %s ps, mean %s ps" $corner \
      [ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] \
      [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]]
  }
}

# Band registers, by unit, at both corners
proc band_table {label} {
  set groups {}
  foreach pin [all_registers -clock clk_link -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || $ref eq "lnk_port"} continue
    set name [get_full_name $pin]
    set parts [lrange [split $name /] 0 end-2]
    set unit [expr {[llength $parts] ? [join [lrange $parts 0 1] /] : "top"}]
    dict lappend groups $unit [list [trunk_arrival $name slow] [trunk_arrival $name fast]]
  }
  if {![dict size $groups]} {
    error "Clock trunk: no band register on clk_link"
  }
  puts "Clock trunk: band registers by unit, $label"
  puts [format "  %-24s %6s %22s %22s" unit count "SS min/mean/max (ps)" "FF min/mean/max (ps)"]
  set all {0 {} 1 {}}
  foreach unit [lsort [dict keys $groups]] {
    set cells {}
    foreach index {0 1} {
      set values [lmap entry [dict get $groups $unit] {lindex $entry $index}]
      dict lappend all $index {*}$values
      lappend cells "[ps [tcl::mathfunc::min {*}$values]]/[ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]/[ps [tcl::mathfunc::max {*}$values]]"
    }
    puts [format "  %-24s %6d %22s %22s" $unit [llength [dict get $groups $unit]] {*}$cells]
  }
  return [lmap index {0 1} {
    set values [dict get $all $index]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

# Registers inside a partition, behind its pin, from its views
proc port_clock {corner} {
  set file [file join $::env(PORT_CLOCK_VIEWS) lnk_port_clock_$corner.txt]
  if {![file exists $file]} {
    error "Clock trunk: $file is missing"
  }
  set channel [open $file]
  set line [string trim [read $channel]]
  close $channel
  if {![regexp {^clk_link \d+ ([0-9.]+)( |$)} $line -> mean]} {
    error "Clock trunk: cannot read $file"
  }
  return [expr {$mean * 1e-12}]
}

# Partition registers and band registers at both corners
proc trunk_levels {label} {
  set arrivals [trunk_pins]
  set partitions [lmap index {0 1} corner {SS FF} {
    expr {[tcl::mathop::+ {*}[lmap {name times} $arrivals {lindex $times $index}]] / [dict size $arrivals] + [port_clock $corner]}
  }]
  set band [band_table $label]
  puts "Clock trunk: $label, partition registers at [ps [lindex $partitions 0]] ps (SS) and [ps [lindex $partitions 1]] ps (FF), band registers at [ps [lindex $band 0]] and [ps [lindex $band 1]] ps"
  return [list $partitions $band]
}
