source flow/lib/common.tcl
open_stage place
estimate_parasitics -placement

source flow/$block/clock.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_latencies $build/reports/cts.latency.rpt

# SRAM HOLD MARGIN
set srams {}
foreach macro $sram_macros {
    lappend srams {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
if {[llength $srams] > 0} {
    set_timing_derate -cell_check -early $sram_hold_check_derate $srams
}

# PORT NETS
source flow/lib/ports.tcl
keep_port_nets

# TIMING REPAIR
# The slews here stay far below the standard cells' limit of 2.5 ns, so the slew margin binds at the SRAM inputs alone
# (0.595 ns at the slow corner). The second pass repairs the slews of the hold delay cells.
repair_design -slew_margin $cts_slew_margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns
repair_design -slew_margin $cts_slew_margin
detailed_placement
check_placement -verbose

# SUPPLY CHECK
check_supplies

save_stage cts
estimate_parasitics -placement
report_stage cts
report_clock_latencies $build/reports/cts.latency.rpt
