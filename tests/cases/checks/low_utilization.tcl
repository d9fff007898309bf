# Low utilization limit

# Allow 10%, below the share of the replay SRAMs alone
set limit(partition_utilization_pct) 10.0
