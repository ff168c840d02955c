# TIMING REPAIR ON SIGN-OFF PARASITICS
# The top repairs setup first, because its long channel routes set its slack, then hold.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin_ns
