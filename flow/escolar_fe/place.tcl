set block [ord::get_db_block]

# TOP LOGIC INTO THE TOP AREA
# Global placement pulls some top cells toward the partition pins that they drive, into the outer gaps' rows beside
# those pins or over a partition (top_16: the core reset synchronizer, beam 0's and beam 3's enable inverters). The
# tree stage moves only registers back, so the nets between them and such a cell had both ends between the channels
# with a partition in between. Repair buffered those nets on the straight line over the partition. Every cell beside a
# partition is therefore moved to the nearer edge of the top area at its own height, before scan stitching, and the
# place stage legalizes it. The partition pins that it drove then get corner buffers at the tree stage. Cells in the
# north and south channels stay where they are.
set outlines {}
foreach {name orientation} $partitions {
    lappend outlines [[$block findInst $name] getBBox]
}
set top_west [expr {[[lindex $outlines 1] xMax] + [dbu [expr {$partition_halo + 2.0}]]}]
set top_east [expr {[[lindex $outlines 2] xMin] - [dbu [expr {$partition_halo + 2.0}]]}]
set band_bottom [[lindex $outlines 0] yMin]
set band_top [[lindex $outlines 0] yMax]

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $band_bottom || $y > $band_top} continue
    if {$x >= $top_west && $x <= $top_east} continue
    set new_x [expr {$x < $top_west ? $top_west : $top_east - [$box getDX]}]
    $inst setLocation $new_x [$box yMin]
    incr moved
}
puts "place: $moved top cells moved from beside the partitions into the top area"
