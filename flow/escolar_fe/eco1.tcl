# SIZING ON SIGN-OFF PARASITICS
# The route stage repairs on global routes. On the routed wires the top's slowest paths ran through 1x fanout buffers
# driving 120 to 180 fF (run top_13, setup -0.755 ns), so this round upsizes drivers against the parasitics that
# sign-off extracted. Sizing adds no net, so every net keeps its extracted wires during that repair; setup comes first,
# since it sets the top's slack, then the pins over a slew or capacitance limit.
source flow/lib/sizing.tcl
upsize_failing_paths 0.3 0.3 8
upsize_over_limits 5

# HOLD
# The route stage left the top's hold at 0.000 ns (run top_13), and faster drivers shorten hold paths too. The hold
# buffers that this adds are the round's only new nets, seen without wires (EST-0027); a delay cell's own delay
# dominates on such short nets.
repair_timing -hold -hold_margin $hold_margin_ns
report_worst_slack -max
report_worst_slack -min
report_tns
