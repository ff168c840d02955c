# REPAIR ON SIGN-OFF PARASITICS
# Slew and capacitance first, then hold, because the SRAM inputs set the partition's hold, then setup is recovered where
# it can be.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $hold_margin_ns
repair_timing -setup -setup_margin 0.0
