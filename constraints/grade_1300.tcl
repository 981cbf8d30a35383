# clock periods and port budgets of the 1.3 GHz grade, in ps

# clk_evt stays twice clk_core with the same rising edge
set core_period 769.2
set event_period 1538.4

# top ports at 1.0's share of the period
set lookup_in_max 304.6
set lookup_in_min 25
set lookup_out_max 332.3
set event_max 738.5

# Scan chains 0 to 15 run only in shift, but their first links into lanes
# 0, 2, 4 and 6 are timed in functional mode too. At 320 ps outside, the
# 420 um to lane 0 missed by 101 ps after the tree, so they take 200 ps.
set scan_core_max 200

# The lane keeps 1.0's share inside it on the lookup ports, so the top's
# buffer and wire get what is left (231 ps in, 214 ps out). The south ports
# keep 1.0's share of the period.
set lane_lookup_in_max 536
set lane_lookup_out_max 546
set lane_south_max 461.5
