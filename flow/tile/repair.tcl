# Timing repair after placement

# The stock flow repairs only slew, load and fanout before the clock tree.
# The tile's views are written from the placed database, so setup is closed
# here, at both corners.
# Setup is repaired to 30 ps of slack, because the clock tree's insertion
# and derates take about 40 ps that the repair after the tree cannot win back.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 30

# Hop inputs take -30 ps of minimum delay at FF, so that the tile carries
# its neighbour's clock skew. Those paths run from a port buffer straight
# to a register and do not depend on the clock tree, so their hold is
# repaired here. Register-to-register hold waits for the tree.
repair_timing -hold -hold_margin 5 -verbose

report_tns
report_wns
report_worst_slack -min
