# Impossible slack margin

# Ask every path for 10 ns of slack, which no path of a 903 ps clock has
set limit(setup_wns_ps) 10000.0
set limit(hold_wns_ps) 10000.0
set limit(typical_hold_wns_ps) 10000.0
