# Slack and clock latency of the cluster

report_wns
report_tns
report_worst_slack -min
report_tns -min

# The tiles' clock pins are macro pins, so their arrival is reported with
# the spine's registers. A tile's own flops come 190 to 260 ps later.
foreach corner $::env(CORNERS) {
  puts "clock at $corner"
  report_clock_latency -scenes $corner -include_internal_latency
}
