set block [ord::get_db_block]

# OUTLINE
# P0 | gap | P1 | top area | P2 | gap | P3 between a south and a north channel, 5 times as long as it is high.
set partition_master [[ord::get_db] findMaster beam_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set die_height [expr {$partition_height + 2 * $channel_height}]
set die_width [expr {5 * $die_height}]
set top_west [expr {2 * $partition_width + $partition_gap}]
set top_east [expr {$die_width - $top_west}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 $core_margin $die_width [expr {$die_height - $core_margin}]" -site CoreSite
make_cell_tracks

# PARTITIONS
# The west pair is placed as drawn and the east pair mirrored, so that every partition's pins face the top area.
set columns [list 0.0 [expr {$partition_width + $partition_gap}] $top_east [expr {$die_width - $partition_width}]]
foreach {name orientation} $partitions x $columns {
    set partition [$block findInst $name]
    if {$partition eq "NULL"} {
        error "floorplan: partition $name is missing"
    }
    place_fixed $partition $x $channel_height $orientation
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# OUTER GAPS
# The outer gaps keep rows only beside the partition pins, for the pin buffers and diodes. Above and below, every row
# would get a via stack from its rails to each TopMetal1 strap, which takes the upright tracks that the partition nets
# need on their way to the channels.
set pin_bottom ""
set pin_top ""
foreach terminal [$partition_master getMTerms] {
    if {[$terminal getSigType] ne "SIGNAL"} continue
    set box [$terminal getBBox]
    if {$pin_bottom eq "" || [$box yMin] < $pin_bottom} {
        set pin_bottom [$box yMin]
    }
    if {$pin_top eq "" || [$box yMax] > $pin_top} {
        set pin_top [$box yMax]
    }
}
set band_bottom [expr {[dbu $channel_height] + $pin_bottom - [dbu $pin_band_margin]}]
set band_top [expr {[dbu $channel_height] + $pin_top + [dbu $pin_band_margin]}]
set outer_gaps [list [list [dbu $partition_width] [dbu [expr {$partition_width + $partition_gap}]]] \
    [list [dbu [expr {$die_width - $partition_width - $partition_gap}]] [dbu [expr {$die_width - $partition_width}]]]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach gap $outer_gaps {
        if {[$box xMin] < [lindex $gap 0] || [$box xMax] > [lindex $gap 1]} continue
        if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
        odb::dbRow_destroy $row
        incr removed
        break
    }
}
puts "floorplan: $removed rows removed from the outer gaps outside the pin band"

# ROUTING OVER PARTITIONS
# A partition routes Metal1 to Metal5 itself, so the top keeps off those layers over it, except a strip along its pin edge.
foreach {name orientation} $partitions {
    set box [[$block findInst $name] getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {$orientation eq "R0"} {
        set x1 [expr {$x1 - [dbu 2.0]}]
    } else {
        set x0 [expr {$x0 + [dbu 2.0]}]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
    }
}

# PINS
# RF and the clock enter on the south edge of the top area, results leave on its north edge, and the ring and test
# ports use the west edge in the two channels.
set south_channel_top $channel_height
set north_channel_bottom [expr {$die_height - $channel_height}]
set clock_x [expr {round(($top_west + $top_east) / 2.0 / $site_width) * $site_width}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0.5] -pin_size {0.4 1.0}
set_io_pin_constraint -pin_names [get_ports {rf_*}] -region bottom:$top_west-$top_east
set_io_pin_constraint -pin_names [get_ports {result_*}] -region top:$top_west-$top_east
set_io_pin_constraint -pin_names [get_ports {rst_n ring_*}] -region left:$core_margin-$south_channel_top
set_io_pin_constraint -pin_names [get_ports {test_*}] -region left:$north_channel_bottom-[expr {$die_height - $core_margin}]
place_pins -hor_layers $pin_layers -ver_layers $edge_pin_layers -min_distance 2 -corner_avoidance 0
