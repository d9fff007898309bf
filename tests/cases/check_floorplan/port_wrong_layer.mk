# Partition settings with the top layer one too high; check_floorplan.py must reject them
export DIE_AREA           = 0 0 237.6 78.84
export CORE_AREA          = 1.08 1.08 236.52 77.76
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export SRAM_CHANNEL_UM    = 10.0
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16
export PLACED_UTILIZATION = 46 54
export SCAN_CHAINS        = clk_rx 0 clk_link {1 2 3}
