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
            set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$splits"]
            set x 0
            set y 0
            foreach sink $moved {
                incr x [lindex $sink 1]
                incr y [lindex $sink 2]
            }
            $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect [[$buffer findITerm A] getNet]
            set copy_net [odb::dbNet_create $block "[$net getName]_split_$splits"]
            $copy_net setSigType CLOCK
            [$copy findITerm X] connect $copy_net
            foreach sink $moved {
                set pin [lindex $sink 0]
                $pin disconnect
                $pin connect $copy_net
            }
            incr splits
            set changed 1
        }
    }
    puts "clock: $splits buffers split to keep a fanout of $limit"
}
