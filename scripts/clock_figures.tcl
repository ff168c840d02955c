# FLOW LIBRARY
# The session file that clock_figures.py writes for one level and corner sets the array figures ahead of this script.
cd $figures(root)
set ::env(BLOCK) $figures(level)
set ::env(NUM_CORES) 1
source flow/lib/common.tcl

# FIGURES
set figure_file [open $figures(out)/figures.txt w]
proc figure {key value} {
    puts $::figure_file "$key $value"
    flush $::figure_file
}

# DESIGN
foreach library $figures(libraries) {
    read_liberty $library
}
read_db $figures(odb)
read_spef $figures(spef)

# Drivers without parasitics are counted for the record only; the tree's dummy loads are among them.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
}
figure unannotated_drivers [expr {$whole + $partial}]

# UTILIZATION
# The same standard-cell and free core areas as the flow's stage reports.
set area [cell_area]
set free [free_core_area]
figure cell_area_um2 [format %.0f $area]
figure free_core_area_um2 [format %.0f $free]
figure utilization_pct [format %.2f [expr {100.0 * $area / $free}]]

# CONSTRAINTS
set ::clock_tree_built 1
foreach {name value} $figures(sdc_variables) {
    set ::$name $value
}
source $figures(sdc)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# The arrivals below are read from the search, which this brings up to date.
sta::worst_slack_cmd max

# CLOCK ARRIVALS
# Latest rising arrival at every register and SRAM clock pin. A partition's timing view makes its clock pin look like a
# register's, so other macros are skipped here.
set arrivals [open $figures(out)/arrivals.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set memories {}
    set unclocked 0
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] && ![string match RM_IHPSG13* [$master getName]]} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            incr unclocked
            continue
        }
        if {[$master isBlock]} {
            lappend memories [get_full_name $pin] $arrival
        } else {
            lappend registers $arrival
        }
        puts $arrivals [format "%s %s %.4f" $name [get_full_name $pin] $arrival]
    }
    if {![llength $registers]} continue

    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    figure ${name}_registers [llength $registers]
    figure ${name}_pins_without_arrival $unclocked
    figure ${name}_insertion_mean_ns [format %.4f $mean]
    figure ${name}_insertion_min_ns [format %.4f [tcl::mathfunc::min {*}$registers]]
    figure ${name}_insertion_max_ns [format %.4f [tcl::mathfunc::max {*}$registers]]
    figure ${name}_skew_ns [format %.4f [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    if {[llength $memories]} {
        set leads [lmap {pin arrival} $memories { expr {$mean - $arrival} }]
        figure ${name}_sram_pins [llength $leads]
        figure ${name}_sram_lead_min_ns [format %.4f [tcl::mathfunc::min {*}$leads]]
        figure ${name}_sram_lead_max_ns [format %.4f [tcl::mathfunc::max {*}$leads]]
    }

    # A partition's clock pin is a sink of the top's tree, behind which the partition's own tree follows.
    if {$name ne $figures(partition_clock)} continue
    foreach instance $figures(instances) {
        set pin [get_pins $instance/$figures(partition_clock)]
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            error "no clock arrival at $instance/$figures(partition_clock)"
        }
        figure ${name}_${instance}_pin_ns [format %.4f $arrival]
        puts $arrivals [format "%s %s %.4f" $name [get_full_name $pin] $arrival]
    }
}
close $arrivals

figure complete 1
close $figure_file
