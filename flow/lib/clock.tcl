# Sinks of an instance's pin, ordered along the longer side of their bounding box.
proc sinks_in_order {net} {
    set sinks {}
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set box [[$pin getInst] getBBox]
        lappend sinks [list $pin [$box xMin] [$box yMin]]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
}

# A buffer at (x, y) on the input net takes the given sinks onto a new clock net. Returns the buffer.
proc buffer_clock_sinks {input_net master name net_name x y sinks} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach sink $sinks {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
    }
    return $buffer
}

# The tree builder can leave a clock buffer with more sinks than the kit's fanout limit of 8. Such a buffer gets a copy
# on the same input, which takes the far half of its sinks, until every clock buffer is within the limit.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set splits 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach buffer [$block getInsts] {
            if {![string match clkbuf* [$buffer getName]]} continue
            set output [$buffer findITerm X]
            set net [$output getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] - 1 <= $limit} continue
            set sinks [sinks_in_order $net]
            set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
            set x 0
            set y 0
            foreach sink $moved {
                incr x [lindex $sink 1]
                incr y [lindex $sink 2]
            }
            buffer_clock_sinks [[$buffer findITerm A] getNet] [$buffer getMaster] "[$buffer getName]_split_$splits" \
                "[$net getName]_split_$splits" [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}] $moved
            incr splits
            set changed 1
        }
    }
    puts "clock: $splits buffers split to keep a fanout of $limit"
}

# OWN TREES
# Sinks are pins with the centre of their cell.
proc sink_at {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads [sink_at $pin]
        }
    }
    return $loads
}

# Sinks in groups of at most the limit, by halving along the longer side of their spread, each half taking a share of
# the sinks in proportion to the groups it will hold.
proc location_groups {sinks limit} {
    set count [llength $sinks]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
    set first_groups [expr {($groups + 1) / 2}]
    set split [expr {int(round(double($count) * $first_groups / $groups))}]
    return [concat [location_groups [lrange $sorted 0 [expr {$split - 1}]] $limit] \
        [location_groups [lrange $sorted $split end] $limit]]
}

# MACRO REGIONS
# Sinks on both sides of a macro are joined by a route round its end. The peak tracker's memory spans nearly half the
# partition's width, and the four leaves across it drove up to 1,350 um of wire (0.26 ns of slew at a register at the
# typical corner, partition_17_eco1). With the leaves alone kept apart, a distribution net and an ungated group's gate
# buffer still crossed it, and their registers came 0.61 ns after the mean at slow (the first clean build of release
# 2.0). Groups of the kinds named in clock_region_kinds are therefore formed within regions, cut at each macro that
# has sinks beyond two opposite sides.
set clock_region_kinds {leaf distribution}
proc macro_boxes {} {
    if {![info exists ::clock_macro_boxes]} {
        set ::clock_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $::clock_macro_boxes
}

proc macro_regions {sinks} {
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        set sides [dict create below 0 above 0 west 0 east 0]
        foreach sink $sinks {
            lassign $sink pin x y
            if {$x > $left && $x < $right} {
                if {$y < $bottom} {dict incr sides below}
                if {$y > $top} {dict incr sides above}
            }
            if {$y > $bottom && $y < $top} {
                if {$x < $left} {dict incr sides west}
                if {$x > $right} {dict incr sides east}
            }
        }
        if {[dict get $sides below] && [dict get $sides above]} {
            set index 2
            set middle [expr {($bottom + $top) / 2}]
        } elseif {[dict get $sides west] && [dict get $sides east]} {
            set index 1
            set middle [expr {($left + $right) / 2}]
        } else {
            continue
        }
        set first {}
        set second {}
        foreach sink $sinks {
            if {[lindex $sink $index] < $middle} {
                lappend first $sink
            } else {
                lappend second $sink
            }
        }
        return [concat [macro_regions $first] [macro_regions $second]]
    }
    return [list $sinks]
}

proc region_groups {sinks limit} {
    set groups {}
    foreach region [macro_regions $sinks] {
        lappend groups {*}[location_groups $region $limit]
    }
    return $groups
}

# Each group of sinks on the net gets a buffer (clkbuf_KIND_N) fed from the net, centred on the group or beside the
# given cell. Returns the buffers' inputs as sinks.
set clock_buffers_made 0
proc drive_groups {net sinks master_name kind limit {beside ""}} {
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    if {$kind in $::clock_region_kinds} {
        set groups [region_groups $sinks $limit]
    } else {
        set groups [location_groups $sinks $limit]
    }
    foreach group $groups {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$beside ne ""} {
            lassign [lrange [sink_at [lindex [$beside getITerms] 0]] 1 2] x y
        }
        set buffer [buffer_clock_sinks $net $master clkbuf_${kind}_$::clock_buffers_made \
            clknet_${kind}_$::clock_buffers_made [expr {$x - [$master getWidth] / 2}] \
            [expr {$y - [$master getHeight] / 2}] $group]
        lappend inputs [sink_at [$buffer findITerm A]]
        incr ::clock_buffers_made
    }
    return $inputs
}
