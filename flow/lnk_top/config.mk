# Link layer top

export PLATFORM        = asap7
export DESIGN_NAME     = lnk_top
export DESIGN_NICKNAME = lnk_top

# Sources, with the partition as a black box
RTL_DIR = $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/common/lnk_pkg.sv \
  $(filter-out %/lnk_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv))) \
  $(sort $(wildcard $(RTL_DIR)/port/*.sv)) \
  $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SYNTH_BLACKBOXES = lnk_port
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/lnk_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 903

# Memories and the partition abstract
# The top reads the abstract without its M6 obstruction, written by
# top_port_lef.py beside the top's results, so that its router can reach M7
# over the partitions. The routing hooks close M6 there themselves.
PORT_VIEWS ?= $(PROJECT_ROOT)/build/flow/lnk_port/results/asap7/lnk_port/base
PORT_ROUTING_LEF ?= $(PROJECT_ROOT)/build/flow/lnk_top/lnk_port_routing.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PORT_ROUTING_LEF)
export ADDITIONAL_GDS = $(PORT_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/lnk_port_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/lnk_port_FF.lib

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Leave adders to ABC, because the stock FA and HA map is slower at this clock
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export CELL_ESTIMATE           = 18000
# Arrays of registers become flops word by word, under their RTL names
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/scripts/synth_arrays.tcl

# Floorplan
# A strip of rows 3.24 um wide runs between each side edge and the
# partitions, for the port buffers beside the partition pins
export DIE_AREA          = 0 0 250.56 906.12
export CORE_AREA         = 1.08 1.08 249.48 905.04
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Partitions, band macros, pins, taps and grid
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/top_macros.tcl
export PARTITION_EDGE_UM    = 2.16
export PARTITION_SIDE_UM    = 6.48
export PARTITION_CHANNEL_UM = 9.72
export BAND_HEIGHT_UM       = 212.76
export BAND_WEST_UM         = 24.0
export BAND_COLUMN_UM       = 20.0
export BAND_PAIR_GAP_UM     = 20.0
export COPY_WEST_UM         = 16.0
export COPY_PITCH_UM        = 40.0
export MACRO_ORIENTATIONS   = R0 MX MY
# Every macro is placed by script, and the macro placer only checks that each
# fits the core with this halo around it, which a full-width partition never does
export MACRO_PLACE_HALO     = 0 0
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/scripts/top_taps.tcl
export CHANNEL_LIMIT_UM     = 12.0
export CHANNEL_TAP_PITCH_UM = 20.0
export PDN_TCL              = $(FLOW_DIR)/scripts/top_pdn.tcl
# M5 strap ends at the partition edges are cut back so that the partition
# pins above them can be reached, and the M6 straps, which pdngen draws over
# the partitions because the top's abstract has no M6 obstruction, are cut at
# the partition edges (top-route-4: 354 M6 DRC markers and an LVS short)
export POST_PDN_TCL         = $(FLOW_DIR)/scripts/top_post_pdn.tcl
export STRAP_TRIM_UM        = 0.8

# Placement
export PLACE_DENSITY         = 0.50
export PLACED_UTILIZATION    = 25 45
export GPL_TIMING_DRIVEN     = 1
# The routed partitions' abstracts block M1 to M6 over 78% of the core, so
# the routability model saw over half its tiles overflowed and global
# placement diverged (GPL-0305). The band's routing is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/scripts/top_resize_pre.tcl
# Repair slew and capacitance with margin: routed wires left 95 pins over the
# slew limit (top-route-2), and 24 pins at the copies with 15% to spare
# (top-route-3), when the top had no repair after global routing
export SLEW_MARGIN           = 25
export CAP_MARGIN            = 10
# Port buffers into the side strips beside their partition pins, before
# legalizing: the placer spread those of u_port3 and u_port4 into the band
# (top-route-5)
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/port_buffer_align.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_supply.tcl
export SCAN_CHAINS           = clk_link 32 pclk 33
export SCAN_STRIP_UM         = 5.4
export SKIP_REPORT_METRICS   = 1

# Clock tree
# Timing repair after the tree runs in the hook, against the tree's own
# arrivals, with the SRAMs already on their early taps.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(PROJECT_ROOT)/constraints/lnk_top.sdc
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_OFFSET_PS   = 54
export SRAM_CLOCK_WINDOW_PS   = 4
export SRAM_CLOCK_BUFFERS     = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Sixteen SRAMs share few leaf buffers here, so each tap is then refined on
# its own among the ungated tree's buffers within reach
export SRAM_CLOCK_REFINE      = 1
export SRAM_CLOCK_REACH_UM    = 100
export SRAM_CLOCK_TRIES       = 10
export SRAM_CLOCK_FAST_MIN_PS = 30
# The partitions' clock pins get a trunk of their own from the middle of the
# band, four stages to every pin, and the band's tree is delayed to meet the
# partitions' registers (doc/floorplan.rst)
export CLOCK_TRUNK              = 1
export CLOCK_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_STAGES       = 4
export CLOCK_TRUNK_WINDOW_PS    = 10
export PORT_CLOCK_VIEWS         = $(PORT_VIEWS)
# Leaves below the band's clock gates are brought to their registers, since
# the routed ones reached 285 ps of clock slew (top-route-2)
export CLOCK_LEAF_SPLIT       = 1
export CLOCK_LEAF_SPAN_UM     = 60
# Routed wires moved setup by up to 40 ps and hold by up to 30 ps from the
# tree stage's estimate (top-route-2), so the tree stage and the repair after
# global routing keep that much to spare.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 30

# Routing
# Repair after global routing, against the global route's parasitics. Up to
# top-route-4 its incremental route stopped on congestion (GRT-0232) at the
# edge strips, where the placer had spread port buffers away from their pins;
# with them beside their pins (port_buffer_align.tcl) it passes (top-route-5).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/top_route_pre.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/scripts/top_drt_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_drt_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl

# Hold ECO after routing
# The tree stage's hold repair leaves the routed boundary and shift paths a
# few ps short (top-route-3), so hold is repaired once more on the routed
# database, against its own parasitics, with this margin.
export ECO_HOLD_MARGIN_PS = 8
# Slew at the band's edges is repaired there too, with the placed margin
export ECO_REPAIR_DESIGN  = 1
export ECO_SLEW_MARGIN    = 25
# The strap ends are cut on the routed database too, where the grid was
# built before the cut (top-route-4), and the nets on their pins routed again
export ECO_STRAP_TRIM     = 1
# The band's clock gates hang on the macro tree, so the registers behind some
# of them stand early against their units' free registers; the ECO delays
# those gates' clock inputs (flow/scripts/clock_gate_balance.tcl), then
# repairs setup, which the routed bank enables missed (top-route-4)
export ECO_GATE_BALANCE         = 1
export CLOCK_GATE_TOLERANCE_PS  = 5
# The tree stage does the same after the reset feed, so that a new tree is
# balanced before its timing repair (top-route-4's tree predates it)
export CLOCK_GATE_BALANCE       = 1
export ECO_REPAIR_SETUP         = 1
export ECO_SETUP_MARGIN_PS      = 10
# The port registers on clk_link are brought within this window of the mean
# of the level's registers at SS and FF, against the 45.15 ps limit: on
# top-route-5 the reset stages stood 51.3 ps early at FF and one scan-out
# register 49.0 ps late at SS (flow/scripts/port_register_balance.tcl)
export ECO_PORT_BALANCE         = 1
export PORT_BALANCE_CLOCK       = clk_link
export PORT_BALANCE_WINDOW_PS   = 30
export PORT_BALANCE_RADIUS_UM   = 30
# A register clock pin whose routed slew at SS exceeds CLOCK_SINK_SLEW_PS gets
# a buffer of its own (flow/scripts/clock_sink_slew.tcl), against the 60 ps
# limit at TT. The first pass leaves it off, since its balance and gate
# balance change the clock nets before they are routed; the second pass
# (eco2-lnk_top in flow/flow.mk) turns it on.
export ECO_CLOCK_SINK_SLEW      = 0
export CLOCK_SINK_SLEW_CLOCK    = clk_link
export CLOCK_SINK_SLEW_PS       = 70
export CLOCK_SINK_SLEW_BUFFER   = BUFx2_ASAP7_75t_SL
# The second pass (eco2-lnk_top in flow/flow.mk) tries each of these sizes on
# every SRAM clock tap against the routed wires and keeps the one that brings
# the SRAM's lead at SS into SRAM_CLOCK_OFFSET_PS +- SRAM_CLOCK_WINDOW_PS with
# the most lead at FF (flow/scripts/sram_tap_size.tcl): on clean-2's top the
# flat SRAM leads ran from 31.6 to 94.8 ps at SS and down to 2.7 ps at FF
# (runs/clean-3.rst)
export SRAM_TAP_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Threshold swaps on the second pass's routed database (eco3-lnk_top in
# flow/flow.mk, flow/scripts/eco_vt_swap.tcl), as instance:master pairs.
# None is named: the swaps of release 1.0 (top-route-5, commit 2acb377) moved
# the capture clocks of two flat hold misses that this layout does not have.
# On clean-2's second pass, flat timing across the hierarchy misses setup by
# 3.46 ps at SS (u_band/u_bank7/rsp_way[1] into u_port7's check_way[1]) and
# hold by 1.53 and 0.78 ps at SS (u_port5's lookup way and permission into
# the crossbar's g_port[5] registers), with hold +1.8 ps at FF and +4.0 ps at
# TT; the cells that mend these are not chosen yet (runs/clean-2.rst).
export ECO_VT_SWAP =
# One thread for the ECO's timing (see eco_hold.tcl); routing keeps NUM_CORES
export ECO_STA_THREADS          = 1
# The ECO routes every signal net again from its guide (see eco_hold.tcl)
export ECO_REROUTE_ALL          = 1
