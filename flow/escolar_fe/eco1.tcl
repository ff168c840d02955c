# SIZING ON SIGN-OFF PARASITICS
# The route stage repairs on global routes. On the routed wires the top's slowest paths ran through 1x fanout buffers
# driving 120 to 180 fF (run top_13, setup -0.755 ns), so this round upsizes drivers against the parasitics that
# sign-off extracted, adding no cell and no net, so that every net keeps its extracted wires during the repair.
source flow/lib/sizing.tcl

upsize_over_limits 5
upsize_failing_paths 0.3 0.3 8
upsize_over_limits 5
report_worst_slack -max
report_worst_slack -min
report_tns
