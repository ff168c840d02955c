# THIRD ROUND: SIZING ONLY
# The second round (run partition_13_eco2) left one setup path at -2.217 ns and 25 slew and 4 capacitance pins at the
# slow corner, on repair buffers that it had sized for nets it saw without wires. This round adds no cell and no net:
# it upsizes drivers against the parasitics that sign-off extracted from the second round's layout, so every net keeps
# its extracted wires during the repair. A trial on those parasitics took the flow's worst setup slack from -0.419 to
# +0.011 ns (the flow's mode-free constraints) and left no pin over a limit.
source flow/lib/sizing.tcl

upsize_over_limits 5
upsize_failing_paths 0.3 0.3 8
upsize_over_limits 5
report_worst_slack -max
report_worst_slack -min
report_tns
