# Link layer top constraints

source /opt/signoff/sdc.tcl

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The physical flow leaves it
# unset and gets the functional clocks with scan_en free, so that shift paths
# get hold repair too.
set constraint_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set constraint_mode $::env(SIGNOFF_MODE)
}
set port_count 8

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
    create_clock -name pclk -period 10000 [get_ports pclk]
    set link_clock clk_link
    set apb_clock pclk
    for {set port 0} {$port < $port_count} {incr port} {
        create_clock -name clk_rx$port -period 903 [get_ports clk_rx$port]
        set rx_clock($port) clk_rx$port
    }
} else {
    # Give each tree its own test clock, so that the paths between the trees
    # keep the crossing bounds below as they do in functional mode.
    create_clock -name clk_test -period 10000 [get_ports clk_link]
    create_clock -name clk_test_pclk -period 10000 [get_ports pclk]
    set link_clock clk_test
    set apb_clock clk_test_pclk
    for {set port 0} {$port < $port_count} {incr port} {
        create_clock -name clk_test_rx$port -period 10000 [get_ports clk_rx$port]
        set rx_clock($port) clk_test_rx$port
    }
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The dictionary and copy SRAMs have a typical view only, so they get 10%.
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
    # The tester holds every reset released while the chains shift.
    set_case_analysis 1 [get_ports {rst_link_n rst_rx*_n presetn}]
} else {
    # test_mode selects only the reset bypasses, whose inputs are held while
    # the chains shift, so the flow parks it low and leaves scan_en free.
    set_case_analysis 0 [get_ports test_mode]
}

# Drive and load
# Set LNK_TIMING_VIEW when writing timing views, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(LNK_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 7.5 [all_outputs]

# Port delays
set link_arrival [at_mean_arrival $link_clock]
set apb_arrival [at_mean_arrival $apb_clock]
# clk_rx{p} reaches no register of the top's own, so each receive budget
# counts from the clk_rx{p} pin, as the partition's own budget counts from its
# clk_rx pin. Flat, at_mean_arrival would pick a register inside the partition
# and move the budget by that tree's insertion delay.
for {set port 0} {$port < $port_count} {incr port} {
    set rx_arrival($port) [list -clock $rx_clock($port)]
}

proc budget {arrival way latest ports} {
    if {$way eq "in"} {
        set_input_delay {*}$arrival -max $latest $ports
        set_input_delay {*}$arrival -min 50 $ports
    } else {
        set_output_delay {*}$arrival -max $latest $ports
        set_output_delay {*}$arrival -min 0 $ports
    }
}

set network_in [get_ports {net*_tx_valid net*_tx_data* net*_rx_ready}]
set network_out [get_ports {net*_tx_ready net*_rx_valid net*_rx_data*}]
set phy_tx_out [get_ports phy*_tx_data*]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]

if {$constraint_mode eq "shift"} {
    # Tester side
    budget $link_arrival in 4000 $network_in
    budget $link_arrival out 4000 [concat $network_out $phy_tx_out]
    budget $apb_arrival in 4000 $apb_in
    budget $apb_arrival out 4000 $apb_out
    for {set port 0} {$port < $port_count} {incr port} {
        budget $rx_arrival($port) in 4000 [get_ports "phy${port}_rx_valid phy${port}_rx_data*"]
    }
} else {
    # West edge: network
    budget $link_arrival in 380 $network_in
    budget $link_arrival out 380 $network_out

    # East edge: PHYs, each receive side on its own clock
    budget $link_arrival out 450 $phy_tx_out
    for {set port 0} {$port < $port_count} {incr port} {
        budget $rx_arrival($port) in 450 [get_ports "phy${port}_rx_valid phy${port}_rx_data*"]
    }

    # Band west edge: APB
    budget $apb_arrival in 4000 $apb_in
    budget $apb_arrival out 4000 $apb_out
}

# Scan ports
# Partition p has chain 0 on clk_rx and chains 1 to 3 on clk_link at
# scan_in[4p] to scan_in[4p+3]. The top's own chains are 32 on clk_link and
# 33 on pclk.
if {$constraint_mode eq "shift"} {
    set scan_latest 4000
} else {
    set scan_latest 50
}
for {set port 0} {$port < $port_count} {incr port} {
    set first [expr {4 * $port}]
    budget $rx_arrival($port) in $scan_latest [get_ports "scan_in\[$first\]"]
    budget $rx_arrival($port) out $scan_latest [get_ports "scan_out\[$first\]"]
    for {set chain 1} {$chain < 4} {incr chain} {
        set bit [expr {$first + $chain}]
        budget $link_arrival in $scan_latest [get_ports "scan_in\[$bit\]"]
        budget $link_arrival out $scan_latest [get_ports "scan_out\[$bit\]"]
    }
}
budget $link_arrival in $scan_latest [get_ports {scan_in[32]}]
budget $link_arrival out $scan_latest [get_ports {scan_out[32]}]
budget $apb_arrival in $scan_latest [get_ports {scan_in[33]}]
budget $apb_arrival out $scan_latest [get_ports {scan_out[33]}]

# Scan enable, free in the flow only
if {$constraint_mode eq "flow"} {
    set controls [get_ports scan_en]
    set_input_delay {*}$link_arrival -max 50 $controls
    set_input_delay {*}$link_arrival -min 50 $controls
    set_input_delay {*}$apb_arrival -max 50 -add_delay $controls
    set_input_delay {*}$apb_arrival -min 50 -add_delay $controls
    for {set port 0} {$port < $port_count} {incr port} {
        set_input_delay {*}$rx_arrival($port) -max 50 -add_delay $controls
        set_input_delay {*}$rx_arrival($port) -min 50 -add_delay $controls
    }
}

# APB bridge
# Each synchronizer's first stage is named rather than its source, which the
# bridge is free to arrange.
# The request level passes a two-flop synchronizer on clk_link.
crossing 450 [get_clocks $apb_clock] [registers *u_req_sync?stage1*]
# Address and write data are held from the request until the acknowledge
# returns, and clk_link takes them two edges after the request arrives.
crossing 903 [registers *u_apb?hold_addr* *u_apb?hold_wdata* *u_apb?hold_write*] [get_clocks $link_clock]
# The acknowledge level and the link reset status pass two-flop synchronizers
# on pclk.
crossing 450 [get_clocks $link_clock] [registers *u_ack_sync?stage1* *u_link_reset_sync?stage1*]
# Read data and error are held from the acknowledge, through a clk_link reset
# too, and pclk takes them two pclk edges after it arrives.
crossing 903 [registers *u_apb?link_rdata* *u_apb?link_error*] [get_clocks $apb_clock]

# Resets
# Every reset gets an arrival at the pin in its own domain, so that every
# input is constrained. The bound below counts from that arrival, so it is
# kept short.
if {$constraint_mode eq "shift"} {
    set reset_latest 4000
} else {
    set reset_latest 50
}
budget $link_arrival in $reset_latest [get_ports rst_link_n]
budget $apb_arrival in $reset_latest [get_ports presetn]
for {set port 0} {$port < 8} {incr port} {
    budget $rx_arrival($port) in $reset_latest [get_ports "rst_rx${port}_n"]
}

# Every reset asserts asynchronously and is released through a reset
# synchronizer in each domain, here and in the partitions, so only a bound on
# its arrival at registers and partition pins is kept. The bound leaves out
# presetn to apb_pready, which drops apb_pready as the reset asserts and is
# timed against pclk with the APB port budgets.
set reset_ports [get_ports {rst_link_n rst_rx*_n presetn}]
set reset_ends [concat [all_registers -data_pins] [all_registers -async_pins] [get_pins u_port*/rst_rx_n]]
set_max_delay 903 -ignore_clock_latency -from $reset_ports -to $reset_ends
# Partition link resets
# Each partition's rst_link_n feeds only its reset synchronizer, whose clear
# asserts the partition's reset at once and whose flops release it. The top's
# retimed reset holds each level for two cycles at least (an assertion in
# lnk_reset_stage checks it, and the minimum reset length is 44 cycles), so
# the assertion may take two cycles to spread through the partition.
set port_resets [registers *g_port_reset*u_stage?held_n*]
set_multicycle_path 2 -setup -from $port_resets
set_multicycle_path 1 -hold -from $port_resets

# The synchronizers absorb the release, so there is no removal check.
set_false_path -hold -from [get_ports {rst_link_n rst_rx*_n presetn}]

# Scan enable in the flow
# The flow leaves scan_en free so that shift paths get hold repair. It changes
# only between tests, at the 10 ns test clock, so its setup is bounded by that
# period rather than by clk_link.
if {$constraint_mode eq "flow"} {
    set_max_delay 9000 -from [get_ports scan_en]
}
