# Setup repair after placement

# The stock flow repairs only slew, load and fanout before the clock tree, so setup is repaired here at
# both corners. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
