set block $::env(BLOCK)
set stage_start [clock seconds]
set build build/$block
source flow/lib/kit.tcl

# DEFAULT SETTINGS
# Repair margins after the tree and on global routes, which a block's setup may widen.
set cts_slew_margin 0
set route_slew_margin 10
set route_cap_margin 10
set route_setup_margin_ns 0.0
set antenna_ratio_margin 20
source flow/$block/setup.tcl

set_thread_count $::env(NUM_CORES)
file mkdir $build/reports

# VIEWS AND STAGES
proc read_views {corners} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::sram_macros {
        read_lef [sram_view $macro lef]
    }
    foreach {name view} $::block_views {
        read_lef $view.lef
    }

    define_corners {*}$corners
    set ::loaded_corners $corners
    foreach corner $corners {
        read_liberty -corner $corner [cell_lib $corner]
        foreach macro $::sram_macros {
            read_liberty -corner $corner [sram_lib $macro $corner]
        }
        foreach {name view} $::block_views {
            read_liberty -corner $corner ${view}_$corner.lib
        }
    }
}

# Wire estimates take one layer's resistance and capacitance from the technology LEF, until a routed database is
# extracted. A block that sets its own wire capacitance per layer keeps the LEF's resistance, and its capacitance is
# scaled at each corner as sign-off scales the extracted capacitance. Global-route estimates use every such layer, and
# placement estimates the block's estimate layers.
proc set_parasitic_estimates {} {
    if {![info exists ::wire_capacitance]} {
        set_wire_rc -signal -layer $::signal_estimate_layer
        set_wire_rc -clock -layer $::clock_estimate_layer
        return
    }
    foreach corner $::loaded_corners {
        set scale [dict get $::extraction_capacitance_scale $corner]
        set wires {}
        dict for {layer capacitance} $::wire_capacitance {
            set resistance [lindex [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $layer]] 0]
            dict set wires $layer [list [expr {$resistance * 1e-9}] [expr {$capacitance * $scale * 1e-3}]]
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * 1e-9}] \
                -capacitance [expr {$capacitance * $scale * 1e-3}]
        }
        foreach {kind layer} [list -signal $::signal_estimate_layer -clock $::clock_estimate_layer] {
            lassign [dict get $wires $layer] resistance capacitance
            set_wire_rc -corner $corner $kind -resistance $resistance -capacitance $capacitance
        }
    }
}

proc open_stage {stage} {
    read_views $::flow_corners
    read_db $::build/$stage.odb
    read_sdc $::flow_sdc
    set_parasitic_estimates
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
}

# REPORTS
# Slack, area and utilization of a stage, to its report and to a one-line record for the run table. Before placement the
# slack means nothing, so it is left out.
proc report_stage {stage {timing 1}} {
    set report $::build/reports/$stage.rpt
    report_design_area
    set area [cell_area]
    set cells [llength [standard_cells]]
    set utilization [expr {$area / [free_core_area]}]

    set channel [open $report w]
    puts $channel [format "stage %s" $stage]
    puts $channel [format "cells %d" $cells]
    puts $channel [format "cell_area_um2 %.0f" $area]
    puts $channel [format "utilization_pct %.1f" [expr {100.0 * $utilization}]]
    puts $channel [format "runtime_s %d" [expr {[clock seconds] - $::stage_start}]]
    if {$timing} {
        puts $channel [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
        puts $channel [format "setup_tns_ns %.2f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
        puts $channel [format "hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }
    close $channel
    if {!$timing} {
        puts [exec cat $report]
        return
    }
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::build/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::build/reports/$stage.hold.rpt
    puts [exec cat $report]
}

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc cell_area {} {
    set area 0.0
    foreach inst [standard_cells] {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Core area less macros and their halos, which is what the utilization target is taken over. A halo is a hard blockage
# along a macro's pin edge: bottom for R0 and MY, top for MX and R180.
proc free_core_area {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set area [expr {$area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        lappend macros $inst
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        foreach macro $macros {
            set edge [$macro getBBox]
            set pin_edge [expr {[$macro getOrient] in {R0 MY} ? [$edge yMin] : [$edge yMax]}]
            if {[$box xMin] < [$edge xMin] || [$box xMax] > [$edge xMax]} continue
            if {[$box yMax] == $pin_edge || [$box yMin] == $pin_edge} {
                set area [expr {$area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
                break
            }
        }
    }
    return $area
}

# Every supply pin of every instance must be on a supply net of its kind.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "supply: $open supply pins unconnected"
    }
}

# Supplies of a legalized stage: every rail and strap in one piece and every supply pin on its net.
proc check_supplies {} {
    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    check_supply_pins
}

# Standard-cell area with every flop counted at its scan twin's size, from which the partition's height follows.
proc report_planned_area {report} {
    set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    set flops 0
    set area 0.0
    foreach inst [standard_cells] {
        set master [$inst getMaster]
        if {[string match sg13g2_dfrbp* [$master getName]]} {
            incr flops
            set area [expr {$area + $scan_area}]
        } else {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set channel [open $report w]
    puts $channel [format "cells %d" [llength [standard_cells]]]
    puts $channel [format "flops %d" $flops]
    puts $channel [format "scan_counted_cell_area_um2 %.0f" $area]
    close $channel
    puts [exec cat $report]
}

proc set_layer_adjustments {adjustments} {
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Global route whose total overflow is appended to the stage's report.
proc route_and_report_overflow {stage args} {
    tee -variable routing_log [concat global_route -verbose $args]
    set overflow ""
    foreach line [split $routing_log "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "route: no congestion report in the global route's output"
    }
    set channel [open $::build/reports/$stage.rpt a]
    puts $channel [format "overflow %d" $overflow]
    close $channel
    puts "route: total overflow $overflow"
}

# FLOORPLAN HELPERS
proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc hard_blockage {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, because the layers' pitches miss the pins of the cells.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# Latest rising clock arrival at a pin, in ns.
proc clock_arrival {pin} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return [expr {$latest eq "" ? "" : $latest * 1e9}]
}

# Clock arrival at the registers (mean and spread) and at each macro clock pin, against that mean.
proc report_clock_latencies {report} {
    set arrivals {}
    set macro_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match RM_IHPSG13* [[[$pin instance] cell] name]]} {
            lappend macro_pins $pin
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set channel [open $report w]
    if {[llength $arrivals] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $channel [format "registers %d mean %.3f min %.3f max %.3f" [llength $arrivals] $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        foreach pin $macro_pins {
            set arrival [clock_arrival $pin]
            if {$arrival eq ""} continue
            puts $channel [format "%s %.3f lead %.3f" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
        }
    }
    close $channel
    puts [exec cat $report]
}

# ROUTED DATABASE HELPERS
# Parasitics of the routed wires for every corner, written to SPEF and read back, because the timer otherwise keeps the
# global-route estimates in the same session. The kit has one set of extraction rules.
proc extract_routed_parasitics {} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build/route.spef
    foreach corner $::flow_corners {
        read_spef -corner $corner $::build/route.spef
    }
}

# Detailed routing lengthens some wires past the antenna ratio again, so nets within the block's margin of the ratio
# get diodes and the router runs once more. Returns 1 if a diode was added.
proc repair_routed_antennas {} {
    set before [llength [[ord::get_db_block] getInsts]]
    repair_antennas $::antenna_diode -iterations 5 -ratio_margin $::antenna_ratio_margin
    if {[llength [[ord::get_db_block] getInsts]] == $before} {
        return 0
    }
    check_placement -verbose
    global_connect
    detailed_route -output_drc $::build/reports/route.drc.rpt -droute_end_iter 64 -verbose 1
    return 1
}

proc instance_locations {} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $locations
}

# Wires of every signal net on an instance that is new, resized or moved since the given locations are destroyed, so
# that the incremental route lays them again. Returns the number of nets.
proc unwire_changed_nets {before} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

# ECO ROUNDS
# Round N reads the database of the stage before it, final for the first round and ecoN-1 after that, and writes
# build/BLOCK/ecoN/.
proc eco_input {round} {
    return [expr {$round == 1 ? "final" : "eco[expr {$round - 1}]"}]
}

# The round's input with the parasitics that sign-off extracted from it, one file per corner. Nets that a repair
# changes have no estimate (EST-0027), because this tool version stops any repair on a mix of estimated and extracted
# parasitics (EST-0104).
proc open_eco_round {round} {
    read_views $::flow_corners
    read_db $::build/[eco_input $round]/$::design.odb
    set ::clock_tree_built 1
    read_sdc $::flow_sdc
    set_parasitic_estimates
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach corner $::flow_corners {
        set spef [glob -nocomplain $::env(ECO_PARASITICS)/*$corner*.spef]
        if {[llength $spef] != 1} {
            error "eco: no sign-off parasitics for corner $corner"
        }
        read_spef -corner $corner [lindex $spef 0]
    }
}

# Detailed routing of the round's open wires, antenna repair, fill, and the round's outputs.
proc finish_eco_round {round} {
    detailed_route -output_drc $::build/reports/eco$round.drc.rpt -droute_end_iter 64 -verbose 1
    for {set pass 0} {$pass < 3 && [repair_routed_antennas]} {incr pass} {}
    filler_placement $::fill_cells
    global_connect
    check_antennas -report_file $::build/reports/eco$round.antenna.rpt
    file mkdir $::build/eco$round
    write_db $::build/eco$round/$::design.odb
    write_def $::build/eco$round/$::design.def
    write_verilog $::build/eco$round/$::design.v
}
