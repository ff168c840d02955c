source flow/lib/clock.tcl
source flow/lib/ports.tcl

# RESET TREES
# The net of a tree is the one that a port's buffer drives, or the named net.
proc reset_tree_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "trees: no port or net $name"
        }
        return $net
    }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1 || ![only_buffers [$port getNet]]} {
        error "trees: port $name has no buffer of its own"
    }
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Levels of buffers, each driving at most the limit, take the net's loads in groups cut by location. Masters go from the
# leaves up, the last also serving every higher level and the root buffer beside the net's driver. Hardened blocks'
# pins hang on a branch of their own, since a group that mixes them with the far registers puts its buffer halfway.
# Their nets stay signal nets.
set reset_buffers_made 0
proc drive_reset_groups {net sinks master limit} {
    set inputs {}
    foreach group [location_groups $sinks $limit] {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
        set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
        set buffer [reset_buffer $net $master $x $y $group]
        lappend inputs [sink_at [$buffer findITerm A]]
    }
    return $inputs
}

proc reset_buffer {net master x y sinks} {
    set buffer [buffer_clock_sinks $net $master reset_buffer_$::reset_buffers_made reset_net_$::reset_buffers_made \
        $x $y $sinks]
    [[$buffer findITerm X] getNet] setSigType SIGNAL
    incr ::reset_buffers_made
    return $buffer
}

proc build_reset_tree {net master_names limit} {
    set masters [lmap name $master_names {[ord::get_db] findMaster $name}]
    set driver ""
    set registers {}
    set blocks {}
    foreach sink [clock_loads $net] {
        if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
            lappend blocks $sink
        } else {
            lappend registers $sink
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq ""} {
        error "trees: [$net getName] has no driving cell"
    }
    set first $::reset_buffers_made

    set level 0
    set loads $registers
    set branches [expr {([llength $blocks] + $limit - 1) / $limit}]
    while {[llength $loads] + $branches > $limit} {
        set loads [drive_reset_groups $net $loads [lindex $masters [expr {min($level, [llength $masters] - 1)}]] $limit]
        incr level
    }
    if {[llength $blocks] > 0} {
        lappend loads {*}[drive_reset_groups $net $blocks [lindex $masters end] $limit]
    }

    # ROOT
    set box [$driver getBBox]
    reset_buffer $net [lindex $masters end] [$box xMin] [$box yMin] $loads
    puts "trees: [$net getName] drives [llength $registers] cells and [llength $blocks] block pins through\
        [expr {$::reset_buffers_made - $first}] buffers in [expr {$level + 1}] levels"
}
