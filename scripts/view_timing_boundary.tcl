# MODE CONSTRAINTS
# Analysis settings come first, because the mode file already asks for arrivals and any later change times the design
# again. The port budgets count from the mean clock arrival at the top's own registers, as at the top's sign-off, where each
# partition is a macro. The register search of the arrival helper is narrowed to the top instance's cells while the
# mode file is read, leaving out the cells named in excluded (the partition's timing model and the SRAMs).
proc read_mode_constraints {sdc root out excluded} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    set ::clock_tree_built 1
    set ::top_register_excluded $excluded
    rename ::sta::all_registers ::sta::flat_all_registers
    proc ::sta::all_registers {args} {
        set top [sta::top_instance]
        set found {}
        set pins [expr {[lsearch -regexp $args {^-(clock|data|output)_pins$}] >= 0}]
        foreach object [::sta::flat_all_registers {*}$args] {
            set instance [expr {$pins ? [$object instance] : $object}]
            if {[$instance parent] eq $top && [get_name [$instance cell]] ni $::top_register_excluded} {
                lappend found $object
            }
        }
        return $found
    }

    cd $root
    set status [catch {uplevel #0 [list source $sdc]} message]
    rename ::sta::all_registers {}
    rename ::sta::flat_all_registers ::sta::all_registers
    if {$status} {
        error "$sdc: $message"
    }
    cd $out

    foreach clock [all_clocks] {
        if {![$clock is_virtual] && ![$clock is_propagated]} {
            set_propagated_clock $clock
        }
    }

    set channel [open $out/reference.txt w]
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        puts $channel "$clock $pin"
        set instance [$::clock_arrival::chosen($key) instance]
        if {[$instance parent] ne [sta::top_instance] || [get_name [$instance cell]] in $excluded} {
            error "the port budgets of $clock count from $pin, which is not a register of the top"
        }
    }
    close $channel
}

# BOUNDARY PIN SLACK
# Worst slack in ns of the paths through any of the leaf pins on the side (max or min), or none where no constrained
# path passes. The slack at a vertex is its worst over every path through it, recovery and removal included.
proc worst_pin_slack {pins side} {
    set worst none
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path eq "NULL"} continue
            set slack [$path slack]
            if {abs($slack) > 1e-3} continue
            set slack [expr {$slack * 1e9}]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# One line per partition pin, clock pins left out: the pin, its direction and its worst setup and hold slack. The
# command leaves_of gives the leaf pins whose paths are exactly those through the pin.
proc write_boundary_pins {path instances clocks leaves_of} {
    sta::find_requireds
    set channel [open $path w]
    foreach name $instances {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            if {[lindex [split [get_full_name $pin] /] end] in $clocks} continue
            set direction [get_property $pin direction]
            set leaves [{*}$leaves_of $pin $name $direction]
            set line [list [get_full_name $pin] $direction]
            foreach side {max min} {
                set slack [worst_pin_slack $leaves $side]
                lappend line [expr {$slack eq "none" ? $slack : [format %.4f $slack]}]
            }
            puts $channel [join $line " "]
        }
    }
    close $channel
}
