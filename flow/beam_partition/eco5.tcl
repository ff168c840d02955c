# FIFTH ROUND: CAPACITANCE BY SIZING
# Sign-off of the fourth round (run partition_13_eco4) passed slew and port buffers and left one pin over the
# capacitance limit at the slow corner, lane 0's energy[34] register (310.8 fF against 300), on a net that the round's
# fresh routes lengthened. This round only upsizes drivers, on sign-off's parasitics of the fourth round, so that only
# their nets are routed again; pins are held to 90% of the capacitance limit.
source flow/lib/sizing.tcl

set_max_capacitance 0.270 [current_design]
upsize_over_limits 5
report_worst_slack -max
report_worst_slack -min
