# Slack, clock tree and area

# Setup is worst at the slow corner and hold at the fast one, so the worst
# over both corners stands for each.
report_wns
report_tns
report_worst_slack -min
report_tns -min

# Latency and skew at the registers, one corner at a time. report_clock_skew
# would also count the clock gates, whose clock pins lie ahead of the tree.
foreach corner $::env(CORNERS) {
    puts "clock latency at $corner"
    report_clock_latency -scenes $corner
}
report_design_area
