# SIZING ON EXTRACTED PARASITICS
# An ECO round that only resizes cells keeps every net, so the parasitics that sign-off extracted stay valid for the
# whole repair: no net is seen without wires, as buffers that a repair adds are (EST-0027).

# The next larger drive of a cell's family (sg13g2_buf_1 -> sg13g2_buf_2), or "" at the largest.
proc next_drive {master_name} {
    if {![regexp {^(sg13g2_.+)_(\d+)$} $master_name -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" [$master getName] -> other]} continue
            if {$other > $drive && ($best eq "" || $other < $best_drive)} {
                set best [$master getName]
                set best_drive $other
            }
        }
    }
    return $best
}

# The database's own swap: OpenSTA follows it, and names with escaped brackets need no lookup.
proc resize_instance {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "sizing: [$inst getName] can't take $master_name"
    }
}

# The pins over a slew or capacitance limit at any loaded corner, from OpenSTA's own violator report.
proc pins_over_limits {} {
    set pins {}
    foreach check {-max_slew -max_capacitance} {
        set text [sta::capture_report_check_types $check]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[-\d.e]+\s+[-\d.e]+\s+[-\d.e]+\s+\(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

proc sta::capture_report_check_types {check} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 4
    return [sta::redirect_string_end]
}

# The driving instance of a pin given by its full name: the pin's own instance for an output, the net's driver for an
# input. Ports, macros and clock cells are left out.
proc sizing_driver {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        # The database keeps the brackets of an instance's name escaped (g_bank\[0\].u_arbiter/...).
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        puts "sizing: no instance $inst_name"
        return ""
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return ""
    }
    if {![$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        return ""
    }
    return $inst
}

# Each round upsizes the driver of every pin over a limit by one drive step, until none is over or nothing can grow.
proc upsize_over_limits {rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [pins_over_limits]
        set drivers [dict create]
        foreach pin $pins {
            set inst [sizing_driver $pin]
            if {$inst ne ""} {
                dict set drivers [$inst getName] $inst
            }
        }
        set resized 0
        dict for {name inst} $drivers {
            set larger [next_drive [[$inst getMaster] getName]]
            if {$larger eq ""} continue
            resize_instance $inst $larger
            incr resized
        }
        puts "sizing: round $round, [llength $pins] pins over a limit, $resized drivers upsized"
        incr total $resized
        if {$resized == 0} break
    }
    return $total
}

# SETUP BY SIZING
# repair_timing's size-up move stops this tool version on a routed database (a crash in the global router's net
# callback, seen in a trial on partition_13_eco2), so setup is repaired here the same way: on the worst paths, every
# stage slower than the given delay whose cell has a larger drive is upsized one step, round after round, while the
# worst slack improves.
proc slow_stages_on_failing_paths {margin_ns stage_ns} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin_ns \
        -fields {capacitance slew} -digits 4 -format full
    set text [sta::redirect_string_end]
    set stages [dict create]
    foreach line [split $text "\n"] {
        # capacitance, slew, delay, time, edge, pin, (cell): a driver's line
        if {![regexp {^\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay pin cell]} {
            continue
        }
        if {$delay < $stage_ns || [string match RM_IHPSG13* $cell]} continue
        set inst [sizing_driver $pin]
        if {$inst eq ""} continue
        # Clock tree cells are left to the tree.
        if {[regexp {^(clkbuf_|delaybuf_|clkload)} [$inst getName]]} continue
        dict set stages [$inst getName] $inst
    }
    return $stages
}

proc upsize_failing_paths {margin_ns stage_ns rounds} {
    set worst [sta::worst_slack -max]
    for {set round 1} {$round <= $rounds} {incr round} {
        set resized {}
        dict for {name inst} [slow_stages_on_failing_paths $margin_ns $stage_ns] {
            set master [[$inst getMaster] getName]
            set larger [next_drive $master]
            if {$larger eq ""} continue
            resize_instance $inst $larger
            lappend resized [list $inst $master]
        }
        set now [sta::worst_slack -max]
        puts [format "sizing: setup round %d, %d cells upsized, worst slack %.3f -> %.3f ns" $round [llength $resized] \
            $worst $now]
        if {[llength $resized] == 0} break
        if {$now < $worst} {
            # The round made the worst path slower: undo it and stop.
            foreach pair $resized {
                resize_instance {*}$pair
            }
            puts "sizing: setup round $round undone"
            break
        }
        set worst $now
    }
}
