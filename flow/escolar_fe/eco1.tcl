# SIZING ON SIGN-OFF PARASITICS
# The route stage repairs on global routes. On the routed wires the top's slowest paths ran through 1x fanout buffers
# driving 120 to 180 fF (run top_13, setup -0.755 ns), so this round upsizes drivers against the parasitics that
# sign-off extracted. Sizing adds no net, so every net keeps its extracted wires during that repair; setup comes first,
# since it sets the top's slack, then the pins over a slew or capacitance limit.
# The flow's constraints time the scan inputs at the core period, which only the shift mode's 50 ns period applies to
# at sign-off. Their long routes to the east partitions then held the worst slack (-0.701 ns at u_beam3's scan input,
# run top_17), and the loop, which stops once the worst slack no longer improves, never reached the functional paths
# behind it (-0.508 ns). Sizing therefore sees the scan inputs held low, as in the functional and BIST modes.
source flow/lib/sizing.tcl
set_case_analysis 0 [get_ports {test_scan_in[*]}]
upsize_failing_paths 0.3 0.3 8
unset_case_analysis [get_ports {test_scan_in[*]}]
upsize_over_limits 5

# HOLD
# The route stage left the top's hold at 0.000 ns (run top_13), and faster drivers shorten hold paths too. The hold
# buffers that this adds are the round's only new nets, seen without wires (EST-0027); a delay cell's own delay
# dominates on such short nets.
repair_timing -hold -hold_margin $hold_margin_ns
report_worst_slack -max
report_worst_slack -min
report_tns
