source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage cts

# GLOBAL ROUTE
# Metal2 and Metal3 carry most wires near the cells' pins, so they keep more room in reserve than the layers above.
set_layer_adjustments $layer_adjustments
route_and_report_overflow route -allow_congestion -congestion_report_file $build/reports/route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin_ns -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route.drc.rpt \
    -droute_end_iter 64 -verbose 1

# ANTENNAS AFTER DETAILED ROUTE
# A round can leave a net whose diode found no room, so up to three rounds are run.
for {set round 0} {$round < 3 && [repair_routed_antennas]} {incr round} {}
global_connect
check_antennas -report_file $build/reports/route.antenna.rpt

save_stage route
extract_routed_parasitics
report_stage route
