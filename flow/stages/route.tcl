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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route.drc.rpt \
    -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED PARASITICS
# The estimates miss the detours that routed nets take around the SRAMs and give the short nets into the SRAMs more
# delay than they have, so slew, capacitance, setup and hold are repaired once more on the routed wires. Sign-off's
# maximum RC is 12% above this extraction, hence the margins. The new buffers are placed, the nets whose pins they
# changed or moved lose their wires, and those nets are routed again.
extract_routed_parasitics
set before [instance_locations]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin_ns
detailed_placement
check_placement -verbose
set touched [unwire_changed_nets $before]
puts "route: $touched nets rewired after the repair round"
global_route -end_incremental
detailed_route -output_drc $build/reports/route.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS AFTER DETAILED ROUTE
# The diodes come last, since the global routes no longer match the nets once a diode is added. A round can leave a
# net whose diode found no room, so up to three rounds are run.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_routed_antennas
}
global_connect
extract_routed_parasitics
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route.electrical.rpt
check_antennas -report_file $build/reports/route.antenna.rpt

save_stage route
report_stage route
