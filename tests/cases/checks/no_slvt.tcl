# Tight SLVT limit

# Allow 1% SLVT, below any level that uses SLVT cells for speed
set limit(slvt_share_pct) 1.0
