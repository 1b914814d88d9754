# Setup repair on the legal placement

# The stock flow repairs setup only after the clock tree. The sort network
# missed by 140 ps here, which left little room for the tree's own repair.
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Written to 3_place_repair.rpt, since the stock 3_detailed_place.rpt is written before this step
report_metrics 3 "place repair" true false

# Buffers from timing and design repair join the supply nets
global_connect
