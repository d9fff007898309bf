# Port partition

export PLATFORM        = asap7
export DESIGN_NAME     = lnk_port
export DESIGN_NICKNAME = lnk_port

# Sources
RTL_DIR = $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/common/lnk_pkg.sv \
  $(filter-out %/lnk_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv))) \
  $(sort $(wildcard $(RTL_DIR)/port/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/lnk_port.sdc
export ABC_CLOCK_PERIOD_IN_PS = 903

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries and corners
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Leave adders to ABC, because the stock FA and HA map is slower at this clock
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export CELL_ESTIMATE           = 23000
# Arrays of registers become flops word by word, under their RTL names
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/scripts/synth_arrays.tcl

# Floorplan
# 52% routed utilization of 6,278 um2 of cells and 3,112 um2 of SRAMs
# (doc/floorplan.rst)
export DIE_AREA          = 0 0 237.6 78.84
export CORE_AREA         = 1.08 1.08 236.52 77.76
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_CONSTRAINTS    = $(FLOW_DIR)/scripts/port_pins.tcl

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/port_macros.tcl
export SRAM_CHANNEL_UM     = 10.0
export SRAM_EAST_GAP_UM    = 10.0
export MACRO_ORIENTATIONS  = R0
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(FLOW_DIR)/scripts/port_pdn.tcl

# Placement
export PLACE_DENSITY         = 0.62
export PLACED_UTILIZATION    = 46 54
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_supply.tcl
export SCAN_CHAINS           = clk_rx 0 clk_link {1 2 3}
export SCAN_STRIP_UM         = 5.4
export SKIP_REPORT_METRICS   = 1

# Clock tree
# Timing repair after the tree runs in the hook, against the tree's own
# arrivals, with the SRAMs already on their early taps.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(PROJECT_ROOT)/constraints/lnk_port.sdc
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_OFFSET_PS   = 54
export SRAM_CLOCK_WINDOW_PS   = 4
export SRAM_CLOCK_BUFFERS     = BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The branches that serve the east edge stand west of the SRAMs, so leaves
# whose port registers come more than 12 ps after their mean get a driver of
# their own beside them. Routing spreads the port registers by about 20 ps
# more than the placed estimate (runs/port-route-4.rst), hence the low limit.
export PORT_CLOCK_BALANCE     = 1
export PORT_CLOCK_NAME        = clk_link
export PORT_CLOCK_LATE_PS     = 12
# The joint search left one SRAM 49.1 ps ahead, so each tap is refined on
# its own too
export SRAM_CLOCK_REFINE      = 1
export SRAM_CLOCK_REACH_UM    = 100
export SRAM_CLOCK_TRIES       = 10
# Routing took the least FF lead from 30 to 21.4 ps (port-route-5), so the
# search asks for 36 at the tree stage
export SRAM_CLOCK_FAST_MIN_PS = 36
# Repair slew and capacitance with margin before routing, since routed wires
# pushed 41 pins in u_rx/u_ebuf past the 0.32 ns slew limit (port-route-4)
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10
# Flat timing reads hold inside a partition a few ps worse than the partition
# alone, so hold is repaired with margin.
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 5

# Threshold ECO after routing
# Routed wires took a few SRAM read paths a few ps past the tree stage's
# estimate (port-route-5), so the logic of every path within 15 ps of failing
# at SS is moved to SLVT on the routed database.
export ECO_SETUP_MARGIN_PS = 15

# Clock ECO after routing
# Routing moved the SRAM taps out of the window found at the tree stage
# (leads of 63.5 and 46.5 ps at SS on port-route-6) and left three leaves,
# whose branch the port balance had emptied, 50 ps after the registers' mean.
# The routed pass sizes or moves the taps and gives such leaves a driver of
# their own (flow/scripts/eco_clock.tcl). The FF floor keeps 2 ps above the
# specification's least SRAM lead of 27 ps at FF.
export ECO_CLOCK_LATE_PS    = 30
export ECO_SRAM_FAST_MIN_PS = 29
# The tree stage leaves every clk_link buffer at BUFx12f. Before the taps are
# sized, each buffer takes the smallest size that holds its registers' clock
# slew under 40 ps at SS, keeps them inside the registers' spread and moves
# none of them by more than the SRAM window's half-width at SS or FF
# (flow/scripts/clock_leaf_size.tcl). Without that shift limit, on clean-2's
# partition, 581 buffers took a smaller size for 68.6 um2, but the registers'
# mean rose by 12.4 ps at SS and neither SRAM tap had a size in the window.
export ECO_CLOCK_LEAF_SIZES     = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export ECO_CLOCK_LEAF_SLEW_PS   = 40
export ECO_CLOCK_LEAF_SHIFT_PS  = $(SRAM_CLOCK_WINDOW_PS)
export ECO_CLOCK_LEAF_MAX_SINKS = 300

# One thread for the ECOs' timing: the threshold ECO's arrival search
# crashed at eight threads (ORD-2018 in ArrivalVisitor::enqueueRefPinInputDelays)
# on inputs that had passed before, as at the top (see eco_hold.tcl)
export ECO_STA_THREADS = 1

# Views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold ECO after routing
# Routing took hold at SS from +6 ps at the tree stage to -1.8 ps
# (port-route-6), so hold is repaired once more on the routed database.
export ECO_HOLD_MARGIN_PS = 8
# Slew, then setup (to the threshold ECO's margin), are repaired before hold,
# and a register clock pin over CLOCK_SINK_SLEW_PS at SS gets a buffer of its
# own (clock_sink_slew.tcl).
# On the repaired RTL's partition (clean-2) a 94-load enable in u_rx/u_decomp
# broke the 0.32 ns slew limit at 33 pins once routed, and
# u_tx/u_replay/read_odd_q, 58 um from its leaf buffer, had 69.7 ps of clock
# slew at SS and 62.6 ps at TT against 60 ps. Its slew at SS is barely above
# that at TT, so the sink limit is taken below 60; every other register clock
# pin stood under 39 ps at SS.
export ECO_REPAIR_DESIGN      = 1
export ECO_SLEW_MARGIN        = 25
export ECO_REPAIR_SETUP       = 1
export ECO_CLOCK_SINK_SLEW    = 1
export CLOCK_SINK_SLEW_CLOCK  = clk_link
export CLOCK_SINK_SLEW_PS     = 55
export CLOCK_SINK_SLEW_BUFFER = BUFx2_ASAP7_75t_SL
# A buffer made u_tx/u_replay/read_odd_q later still (330.0 ps at SS against
# 292.8 ps for the latest other register on clean-2), which set the
# partition's skew at 135.49 ps, so such a pin first moves to a leaf of its
# own branch within 15 um (one stood 4.8 um away). No leaf carries more than
# 28 registers.
export CLOCK_SINK_RETAP_UM      = 15
export CLOCK_SINK_RETAP_FANOUT  = 30
# Area recovery on paths with setup slack stays off. On clean-3 it took setup
# at SS from +11.8 to +6.1 ps, and the repair_design after it then stopped
# twice on a net of a resized cell whose global route no longer reached both
# pins (RSZ-0074), the second time after the recovered cells had been
# legalized and the incremental global route ended and started again.
export ECO_RECOVER_AREA       = 0
# The clock and hold ECOs route every signal net again from its guide. With
# only the touched nets unrouted, the detailed route of the repaired RTL's hold
# ECO stopped in its third pass (DRT-1231, no access point on an ingress delay
# register's D, a net that the ECO had not touched), as at the top, and the
# clock ECO's of clean-3 on a scan enable (see eco_hold.tcl, eco_clock.tcl).
export ECO_REROUTE_ALL = 1
