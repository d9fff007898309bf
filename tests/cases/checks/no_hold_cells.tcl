# Zero hold-cell budget

# Require the hold-cell share under 0%, which even a level without hold cells misses
set limit(hold_cell_area_pct) 0.0
