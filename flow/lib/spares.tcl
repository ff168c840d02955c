# SPARE CELLS
# Each group holds one cell of every kind, side by side in one row, named spare_GROUP_KIND so that a metal-only ECO finds
# them. Their inputs are held low, so the spares are quiet. The kit's fanout limit of 8 holds for tie cells as well, so
# the fifteen inputs of a group hang on two tie cells, each placed ahead of the cells that it feeds.
# The cells are fixed on free sites, and the legalizer moves other cells off them. Left only placed, they were pulled
# apart by each later legalization, one group to 158 um after the route stage's repair in a trial of the partition.
set spare_group_cells {
    tie_lo_0 sg13g2_tielo
    inv sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    mux2 sg13g2_mux2_2
    tie_lo_1 sg13g2_tielo
    buf sg13g2_buf_4
    a21oi sg13g2_a21oi_2
    o21ai sg13g2_o21ai_1
}
set spare_tie_fanout 8

# Free stretches of every row, as {y x0 x1 orientation x_origin}: rows less blockages, macros and fixed or locked cells.
# Cells that are only placed don't count, since the legalizer moves them aside.
proc spare_free_stretches {} {
    set block [ord::get_db_block]
    set row_height [ord::microns_to_dbu $::row_height]
    set core_bottom [[$block getCoreArea] yMin]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend obstacles [$inst getBBox]
        }
    }

    # Obstacles by the rows that they cross
    set blocked [dict create]
    foreach obstacle $obstacles {
        set first [expr {([$obstacle yMin] - $core_bottom) / $row_height}]
        set last [expr {([$obstacle yMax] - $core_bottom - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend blocked $index [list [$obstacle xMin] [$obstacle xMax]]
        }
    }

    set stretches {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $core_bottom) / $row_height}]
        set spans [expr {[dict exists $blocked $index] ? [lsort -integer -index 0 [dict get $blocked $index]] : {}}]
        set left [$box xMin]
        foreach span $spans {
            lassign $span x0 x1
            if {$x0 > $left} {
                lappend stretches [list [$box yMin] $left [expr {min($x0, [$box xMax])}] [$row getOrient] [$box xMin]]
            }
            set left [expr {max($left, $x1)}]
            if {$left >= [$box xMax]} break
        }
        if {$left < [$box xMax]} {
            lappend stretches [list [$box yMin] $left [$box xMax] [$row getOrient] [$box xMin]]
        }
    }
    return $stretches
}

proc place_spare_cells {share} {
    set block [ord::get_db_block]
    set site [ord::microns_to_dbu $::site_width]
    set row_height [ord::microns_to_dbu $::row_height]

    # GROUP SIZE AND COUNT
    set group_width 0
    set group_area 0.0
    foreach {kind master_name} $::spare_group_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set group_width [expr {$group_width + [$master getWidth]}]
        set group_area [expr {$group_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: the block already holds spare cells ([$inst getName])"
        }
    }
    set area [cell_area]
    set groups [expr {max(1, round($share * $area / $group_area))}]

    # FREE ROWS
    # Only stretches that hold a whole group count, which leaves out the gaps between the slivers of a capped strip.
    set stretches {}
    set free_area 0.0
    foreach stretch [spare_free_stretches] {
        lassign $stretch y x0 x1
        if {$x1 - $x0 < $group_width} continue
        lappend stretches $stretch
        set free_area [expr {$free_area + [ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns $row_height]}]
    }
    if {[llength $stretches] == 0} {
        error "spares: no free row holds a group of [ord::dbu_to_microns $group_width] um"
    }

    # GRID
    # The core is cut into squares of the free area per group. Squares are taken in a serpentine order, and each one adds
    # its free area to a running share, which places a group whenever it reaches a whole one. A thin strip such as a
    # channel thus gets groups at the same density per area as a wide band.
    set core [$block getCoreArea]
    set area_per_group [expr {$free_area / $groups}]
    set pitch [ord::microns_to_dbu [expr {sqrt($area_per_group)}]]
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
    set taken [dict create]
    set spots {}
    set running 0.5
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set y0 [expr {[$core yMin] + $grid_row * $pitch}]
        set y1 [expr {$y0 + $pitch}]
        for {set step 0} {$step < $columns} {incr step} {
            set column [expr {$grid_row % 2 ? $columns - 1 - $step : $step}]
            set x0 [expr {[$core xMin] + $column * $pitch}]
            set x1 [expr {$x0 + $pitch}]
            set centre_x [expr {($x0 + $x1) / 2}]
            set centre_y [expr {($y0 + $y1) / 2}]
            set inside {}
            set square_area 0.0
            foreach stretch $stretches {
                lassign $stretch y left right
                if {$y + $row_height / 2 < $y0 || $y + $row_height / 2 >= $y1} continue
                set overlap [expr {min($right, $x1) - max($left, $x0)}]
                if {$overlap <= 0} continue
                lappend inside $stretch
                set square_area [expr {$square_area + [ord::dbu_to_microns $overlap] * [ord::dbu_to_microns $row_height]}]
            }
            set running [expr {$running + $square_area / $area_per_group}]
            while {$running >= 1.0 && [llength $spots] < $groups} {
                # Nearest place to the square's centre in a stretch that crosses it, clear of the groups placed so far
                set best ""
                foreach stretch $inside {
                    lassign $stretch y left right orientation origin
                    set lowest [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
                    set highest [expr {$origin + (($right - $group_width - $origin) / $site) * $site}]
                    set x [expr {$origin + (($centre_x - $group_width / 2 - $origin) / $site) * $site}]
                    set x [expr {min(max($x, $lowest), $highest)}]
                    if {$x < $lowest} continue
                    set clear 1
                    foreach {used_left used_right} [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                        if {$x < $used_right && $x + $group_width > $used_left} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} continue
                    set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y $orientation]
                    }
                }
                if {$best eq ""} break
                lassign $best distance x y orientation
                dict lappend taken $y $x [expr {$x + $group_width}]
                lappend spots [list $x $y $orientation]
                set running [expr {$running - 1.0}]
            }
        }
    }

    # CELLS AND TIES
    set spare_area 0.0
    set spare_cells {}
    set tie_nets {}
    set group 0
    foreach spot $spots {
        lassign $spot x y orientation
        foreach {kind master_name} $::spare_group_cells {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend spare_cells $inst
            set x [expr {$x + [$master getWidth]}]
            set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            if {[string match tie_lo_* $kind]} {
                set tie_net [odb::dbNet_create $block spare_${group}_low_[string index $kind end]]
                lappend tie_nets $tie_net
                [$inst findITerm L_LO] connect $tie_net
                set tie_loads 0
                continue
            }
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] ne "SIGNAL" || [$terminal getIoType] ne "INPUT"} continue
                if {$tie_loads == $::spare_tie_fanout} {
                    error "spares: a tie cell of group $group would drive more than $::spare_tie_fanout inputs"
                }
                [$inst findITerm [$terminal getName]] connect $tie_net
                incr tie_loads
            }
        }
        incr group
    }

    # Repair steps leave a dont_touch cell and net as they are, but so does global_connect, and odb refuses to connect or
    # disconnect such a pin: the supplies are connected first, and an ECO clears the flag on the spares that it uses.
    global_connect
    foreach object [concat $spare_cells $tie_nets] {
        $object setDoNotTouch 1
    }
    puts [format "spares: %d groups of %d cells, %.0f um2, %.2f%% of %.0f um2 of cells, grid pitch %.1f um" \
        [llength $spots] [expr {[llength $::spare_group_cells] / 2}] $spare_area [expr {100.0 * $spare_area / $area}] \
        $area [ord::dbu_to_microns $pitch]]
    if {[llength $spots] < $groups} {
        error "spares: only [llength $spots] of $groups groups found room"
    }
}
