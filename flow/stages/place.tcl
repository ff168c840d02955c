source flow/lib/common.tcl
open_stage global_place
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Buffers that timing-driven placement kept were sized for the cells' places before any block step moved them, so they
# are removed and repair buffers the final placement afresh.
remove_buffers

# PORT BUFFERS
# A block that names a port buffer gets one beside each port's pin, clock ports aside, before repair buffers the rest.
if {[info exists port_buffer]} {
    source flow/lib/ports.tcl
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    buffer_ports_at_pins $port_buffer $clock_ports
}

repair_design -slew_margin 20 -cap_margin 20

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
check_placement -verbose

# SUPPLY CHECK
check_supplies

save_stage place
estimate_parasitics -placement
report_stage place

# CONGESTION ESTIMATE
# A global route of the placed design, kept out of the database, tells whether the placement can be routed.
set_layer_adjustments $layer_adjustments
route_and_report_overflow place -allow_congestion -congestion_report_file $build/reports/place.congestion.rpt
