# Threshold ECO on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
if {[env_var_exists_and_non_empty ECO_STA_THREADS]} {
  set_thread_count $::env(ECO_STA_THREADS)
}
load_design 6_1_fill.odb 6_1_fill.sdc

# Time against the routed wires
# The final report's SPEF is read into each corner, since the swaps change no
# wire. A database written after extraction in the same session lost most of
# its routing (port-route-5). The constraints come after the parasitics, because
# the port budgets count from the mean clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Swap the logic of the near paths to SLVT
# An SLVT cell has the footprint and the pins of its RVT and LVT twins, so
# the routing stays as it is. Only cells that are not registers or clock
# buffers change, and every round is timed again.
# find_timing_paths takes its slack in the library's unit, ps in this kit
set margin $::env(ECO_SETUP_MARGIN_PS)
set swapped 0
for {set round 1} {$round <= 5} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} continue
      if {[regexp {(^|/)(clkbuf|clkload|delaybuf)} [get_full_name $inst]]} continue
      dict set candidates [get_full_name $inst] [list $inst ${base}_ASAP7_75t_SL]
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name swap} $candidates {
    lassign $swap inst target
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    incr swapped
  }
  puts "Threshold ECO: round $round, [dict size $candidates] cells to SLVT"
  report_worst_slack -max
}
puts "Threshold ECO: $swapped cells swapped to SLVT in all"
report_worst_slack -max
report_worst_slack -min
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
