# Physical check limits

# Slack at the slow and fast corners, flat across the hierarchy, in ps
# (specification, Clocks, resets and modes)
set limit(setup_wns_ps) 0.0
set limit(hold_wns_ps) 0.0

# Hold at the typical corner, in ps (the specification's hold target at TT)
set limit(typical_hold_wns_ps) 0.0

# Cells added by hold repair, as a share of the level's standard-cell area,
# which must stay under it (the specification's hold-cell budget)
set limit(hold_cell_area_pct) 10.0

# SLVT instances, as a share of standard-cell instances
# (specification, Floorplan and clocking, Placed results)
set limit(slvt_share_pct) 32.0

# Routed partition utilization, cells and macros over the core, as a maximum
# (specification, Floorplan and clocking, Partition size)
set limit(partition_utilization_pct) 52.0

# Channels between stacked partitions and between a partition and the band,
# in um (specification, Floorplan and clocking, Top size)
set limit(channel_um) 12.0

# Clock trees across the hierarchy, SRAM clock pins included, in ps
# (specification, Clock tree)
set limit(clk_link_skew_ps) 100.0
set limit(clk_link_insertion_ps) 600.0
set limit(clk_rx_skew_ps) 80.0
set limit(clk_rx_insertion_ps) 350.0

# SRAM clock pin ahead of the mean of the registers that drive its inputs, in ps
# (specification, Clock tree)
set limit(sram_offset_slow_min_ps) 50.0
set limit(sram_offset_slow_max_ps) 58.0
set limit(sram_offset_fast_min_ps) 27.0
