# LIBRARIES
foreach path $liberty_files {
    read_liberty $path
}

# NETLISTS
foreach path $netlists {
    read_verilog $path
}
link_design $top

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# PARASITICS
# A level without extraction gets a wire capacitance per net from its placement.
proc wire_load {name capacitance} {
    set net [sta::find_net "$::wire_prefix$name"]
    if {$net eq "NULL"} {
        incr ::wire_missing
    } else {
        set_load $capacitance $net
    }
}

set wire_missing 0
foreach {path instance} $parasitics {
    if {[string match *.spef $path]} {
        if {$instance eq ""} {
            read_spef $path
        } else {
            read_spef -path $instance $path
        }
    } else {
        set wire_prefix [expr {$instance eq "" ? "" : "$instance/"}]
        source $path
    }
}
puts "wire loads not found: $wire_missing"

# ACTIVITY
# Densities are toggles per second over the window, duties the share of the window at 1.
proc activity {path density duty} {
    set pin [sta::find_pin $path]
    if {$pin eq "NULL"} {
        incr ::activity_missing
    } else {
        sta::set_power_pin_activity $pin $density $duty
        incr ::activity_set
    }
}

set activity_missing 0
set activity_set 0
source $activity_file
puts "activity pins set: $activity_set"
puts "activity pins not found: $activity_missing"

# REPORTS
proc instances {names} {
    set found {}
    foreach name $names {
        set instance [sta::find_instance $name]
        if {$instance eq "NULL"} {
            error "instance $name not found"
        }
        lappend found $instance
    }
    return $found
}

report_power
report_power -format json -digits 6 > $report_json
report_power -instances [instances $level_instances] -format json -digits 6 > $levels_json
report_power -instances [instances $sram_instances] -format json -digits 6 > $sram_json
