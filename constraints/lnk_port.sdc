# Link port partition constraints

source /opt/signoff/sdc.tcl

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The physical flow leaves it
# unset and gets the functional clocks with scan_en and test_mode free, so that
# shift paths get hold repair too.
set constraint_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set constraint_mode $::env(SIGNOFF_MODE)
}

# Find registers by name
proc registers {args} {
    set found {}
    foreach pattern $args {
        set matched 0
        foreach cell [all_registers -cells] {
            if {[string match $pattern [get_full_name $cell]]} {
                lappend found $cell
                incr matched
            }
        }
        if {!$matched} {
            error "no register matches $pattern"
        }
    }
    return $found
}

# Bound a crossing
proc crossing {bound from to} {
    set_max_delay $bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# Clocks
if {$constraint_mode ne "shift"} {
    create_clock -name clk_link -period 903 [get_ports clk_link]
    create_clock -name clk_rx -period 903 [get_ports clk_rx]
    set link_clock clk_link
    set rx_clock clk_rx
} else {
    # Give each tree its own test clock, so that the paths between the trees
    # keep the crossing bounds below as they do in functional mode.
    create_clock -name clk_test -period 10000 [get_ports clk_link]
    create_clock -name clk_test_rx -period 10000 [get_ports clk_rx]
    set link_clock clk_test
    set rx_clock clk_test_rx
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The replay store SRAMs have a typical view only, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Mode
if {$constraint_mode eq "func"} {
    # Test controls are parked low in functional operation.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
    # Shift runs with test mode on and scan enable high.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds both resets released while the chains shift.
    set_case_analysis 1 [get_ports {rst_link_n rst_rx_n}]
}

# Drive and load
# Set LNK_TIMING_VIEW when writing the partition's timing views, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::env(LNK_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 7.5 [get_ports {net_tx_ready net_rx_valid net_rx_data* phy_tx_data*}]
set_load 2.6 [get_ports {lkup_req_* cpy_rd_valid cpy_rd_index* cpy_wr_* reg_ack reg_rdata* scan_out*}]

# Port delays
set link_arrival [at_mean_arrival $link_clock]
set rx_arrival [at_mean_arrival $rx_clock]

proc budget {arrival way latest ports {earliest ""}} {
    if {$way eq "in"} {
        if {$earliest eq ""} {
            set earliest 50
        }
        set_input_delay {*}$arrival -max $latest $ports
        set_input_delay {*}$arrival -min $earliest $ports
    } else {
        if {$earliest eq ""} {
            set earliest 0
        }
        set_output_delay {*}$arrival -max $latest $ports
        set_output_delay {*}$arrival -min $earliest $ports
    }
}

set network_in [get_ports {net_tx_valid net_tx_data* net_rx_ready}]
set network_out [get_ports {net_tx_ready net_rx_valid net_rx_data*}]
set phy_tx_out [get_ports phy_tx_data*]
set phy_rx_in [get_ports {phy_rx_valid phy_rx_data*}]
set band_in [get_ports {lkup_rsp_* cpy_rd_frame* reg_req reg_write reg_addr* reg_wdata*}]
set band_out [get_ports {lkup_req_* cpy_rd_valid cpy_rd_index* cpy_wr_* reg_ack reg_rdata*}]

if {$constraint_mode eq "shift"} {
    # Tester side
    budget $link_arrival in 4000 [concat $network_in $band_in]
    budget $link_arrival out 4000 [concat $network_out $phy_tx_out $band_out]
    budget $rx_arrival in 4000 $phy_rx_in
} else {
    # West edge: network
    # At the top the network inputs drive the partition pins with no buffer
    # between, and the top's clk_link reaches the eight partition pins up to
    # a few tens of ps apart. The partition keeps their hold with an earliest
    # arrival of 10 ps instead of 50, so that the top needs no hold buffer in
    # its edge channels.
    budget $link_arrival in 500 $network_in 10
    budget $link_arrival out 500 $network_out

    # East edge: PHY
    # The top's phy_tx_data ports count their hold from the top's mean
    # arrival, which the partition pin precedes, so the outputs keep 10 ps
    # more than the 0 that the top asks.
    budget $link_arrival out 570 $phy_tx_out -10
    # The receive inputs count from the clk_rx pin, because at the top they
    # arrive with the clock at that pin. Counted from the registers, the
    # partition's own receive tree would leave its hold to the top's channels.
    budget [list -clock $rx_clock] in 530 $phy_rx_in

    # Band-facing edge: lookup, copy and register buses
    budget $link_arrival in 650 $band_in
    budget $link_arrival out 600 $band_out
}

# Scan ports, chain 0 on clk_rx and chains 1 to 3 on clk_link
if {$constraint_mode eq "shift"} {
    set scan_latest 4000
} else {
    set scan_latest 50
}
budget $rx_arrival in $scan_latest [get_ports {scan_in[0]}]
budget $rx_arrival out $scan_latest [get_ports {scan_out[0]}]
budget $link_arrival in $scan_latest [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
budget $link_arrival out $scan_latest [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# Test controls, free in the flow only
if {$constraint_mode eq "flow"} {
    set controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$link_arrival -max 50 $controls
    set_input_delay {*}$link_arrival -min 50 $controls
    set_input_delay {*}$rx_arrival -max 50 -add_delay $controls
    set_input_delay {*}$rx_arrival -min 50 -add_delay $controls
}

# Elastic buffer
# Each synchronizer's first stage is named rather than its source, because
# synthesis may merge a Gray bit with the binary pointer's top bit.
# The write pointer is Gray coded and passes a two-flop synchronizer on
# clk_link. Half a period keeps the skew between its bits well under a cycle.
crossing 450 [get_clocks $rx_clock] [registers *u_wr_ptr_sync?stage1*]
# The read pointer is Gray coded and passes a two-flop synchronizer on clk_rx.
crossing 450 [get_clocks $link_clock] [registers *u_rd_ptr_sync?stage1*]
# A skip deletion flips a toggle that a two-flop synchronizer takes across.
crossing 450 [get_clocks $rx_clock] [registers *u_skip_sync?stage1*]
# An entry is read on clk_link only after the write pointer that covers it
# has passed the synchronizer, at least one period after it was written.
crossing 903 [registers *u_ebuf?entries*] [get_clocks $link_clock]

# Resets
# Both resets get an arrival at the pin, so that every input is constrained.
# The bound below counts from that arrival, so it is kept short.
if {$constraint_mode eq "shift"} {
    set reset_latest 4000
} else {
    set reset_latest 50
}
budget $link_arrival in $reset_latest [get_ports rst_link_n]
budget $rx_arrival in $reset_latest [get_ports rst_rx_n]

# Both resets assert asynchronously and are released through reset
# synchronizers, so only a bound on their arrival at registers is kept. The
# bound leaves out rst_link_n to net_tx_ready and net_rx_valid, which drop as
# the reset asserts. Those paths are timed against clk_link with the network
# budgets, because a bound that ignores clock latency would count the
# reference register's latency in the port's arrival but not in the output's.
set reset_ports [get_ports {rst_link_n rst_rx_n}]
set reset_ends [concat [all_registers -data_pins] [all_registers -async_pins]]
set_max_delay 903 -ignore_clock_latency -from $reset_ports -to $reset_ends
# The synchronizers absorb the release, so there is no removal check.
set_false_path -hold -from [get_ports {rst_link_n rst_rx_n}]

# Test controls in the flow
# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair. They change only between tests, at the 10 ns test clock, so their
# setup is bounded by that period rather than by clk_link.
if {$constraint_mode eq "flow"} {
    set_max_delay 9000 -from [get_ports {scan_en test_mode}]
}
