# Hold ECO on a routed level

# Static timing runs at ECO_STA_THREADS threads where the level sets it: the
# top's arrival search crashed at eight (signal 11 in
# ArrivalVisitor::enqueueRefPinInputDelays) in two of four starts on the same
# inputs, and the routing below runs at NUM_CORES again.
source $::env(SCRIPTS_DIR)/load.tcl
if {[env_var_exists_and_non_empty ECO_STA_THREADS]} {
  set_thread_count $::env(ECO_STA_THREADS)
}
load_design 6_1_fill.odb 6_1_fill.sdc

# Time against the routed wires
# The final report's SPEF goes into each corner; extracting here and then
# writing the database loses the routing (port-route-5).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Keep every cell that stands now where it is
set block [ord::get_db_block]
set eco_before {}
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [[$inst getMaster] getName]
}
set top [expr {$::env(DESIGN_NAME) eq "lnk_top"}]
remove_fillers
if {$top} {
  source $::env(FLOW_DIR)/scripts/top_route_pre.tcl
}

# Cut back the M5 strap ends under partition pins where the level asks for it
if {[env_var_equals ECO_STRAP_TRIM 1]} {
  source $::env(FLOW_DIR)/scripts/strap_trim.tcl
}
global_route -start_incremental

# Balance the clock gates against their units' free registers where the level
# asks for it, on the parasitics of the routed wires
if {[env_var_equals ECO_GATE_BALANCE 1]} {
  set ::trunk_keep_parasitics 1
  source $::env(FLOW_DIR)/scripts/clock_gate_balance.tcl
  report_worst_slack -max
  report_worst_slack -min
}

# Balance the port registers' clock against the mean of the level's registers
# where the level asks for it (flow/scripts/port_register_balance.tcl)
if {[env_var_equals ECO_PORT_BALANCE 1]} {
  source $::env(FLOW_DIR)/scripts/port_register_balance.tcl
  report_worst_slack -max
  report_worst_slack -min
}

# Size the SRAM taps on the routed wires where the level asks for it
# (flow/scripts/sram_tap_size.tcl)
if {[env_var_equals ECO_SRAM_TAP_SIZE 1]} {
  source $::env(FLOW_DIR)/scripts/sram_tap_size.tcl
  report_worst_slack -max
  report_worst_slack -min
}

# Give each register clock pin whose routed slew breaks the limit a buffer
# of its own where the level asks for it (flow/scripts/clock_sink_slew.tcl),
# then read the port registers' arrivals again
if {[env_var_equals ECO_CLOCK_SINK_SLEW 1]} {
  source $::env(FLOW_DIR)/scripts/clock_sink_slew.tcl
  if {[env_var_equals ECO_PORT_BALANCE 1]} {
    pbal_report [pbal_arrivals $::pbal_clock_name] $pbal_ports "after the sink buffers"
  }
  report_worst_slack -max
  report_worst_slack -min
}

# Recover cell area on paths with setup slack where the level asks for it;
# the setup and hold repairs below then run on the smaller cells
if {[env_var_equals ECO_RECOVER_AREA 1]} {
  repair_timing -recover_power 100 -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
  report_worst_slack -max
  report_worst_slack -min
}

# Repair slew and load where the level asks for it
# Routed nets at the band's edges came out longer than their placed estimate
# and broke the slew limit (top-route-3), so the drivers are sized or
# buffered once more before hold.
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_equals ECO_REPAIR_DESIGN 1]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}

# Repair setup where the level asks for it, with margin in ps
# In top-route-4 a placement buffer tree on one bank's buffer_valid enable
# (fanout 64, then 45) took 400 ps of a 865 ps path once routed.
if {[env_var_equals ECO_REPAIR_SETUP 1]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
  report_worst_slack -max
}

# Repair hold with margin, in ps, the libraries' time unit
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose

# Legalize only the new and resized cells, then reroute the nets that they touch
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
puts "Hold ECO: [llength $added] cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach extra {::strap_trim_nets ::gate_balance_nets ::port_balance_nets ::clock_sink_slew_nets} {
  if {[info exists $extra]} {
    dict for {name net} [set $extra] {
      dict set touched $name $net
    }
  }
}
puts "Hold ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

# Route as the flow's own detailed route, at the top with the partitions' M6 closed
if {$top} {
  source $::env(FLOW_DIR)/scripts/top_drt_pre.tcl
}
# Where the level asks for it, every signal net is routed again from its
# guide. On top-route-5 the ECO's detailed route, with only the touched nets
# unrouted, stopped in its third pass (DRT-1231, no access point on
# u_band/u_bank4/buffer_data[149]'s scan input, a net that was not touched)
# after two hours: the router had ripped up an untouched net whose pins it
# had not given access points.
if {[env_var_equals ECO_REROUTE_ALL 1]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "Hold ECO: wires of all $rerouted routed signal nets taken up, to route again from their guides"
}
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
if {$top} {
  source $::env(FLOW_DIR)/scripts/top_drt_post.tcl
}
if {![design_is_routed]} {
  error "Hold ECO: the design has unrouted nets"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
