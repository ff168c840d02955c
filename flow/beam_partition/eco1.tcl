# HOLD ON SIGN-OFF PARASITICS
# The route stage repairs hold at 0.03 ns of margin on global routes. On sign-off's extraction of the routed partition a
# few endpoints came out under that margin at the fast corner (test_scan_in[0] to bank 0's first capture register at
# +0.007 ns, two window and sweep registers, two SRAM inputs at +0.03 ns). This round repairs hold on those parasitics.
# The margin is wider than the flow's, since the round's own buffers are seen without wires (EST-0027).
repair_timing -hold -hold_margin 0.06
report_worst_slack -min
report_worst_slack -max
