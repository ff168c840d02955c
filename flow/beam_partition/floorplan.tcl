set block [ord::get_db_block]

# The placers take a partial blockage as a full one, so a density cap is drawn as hard slivers across the strip, each the
# capped share of its pitch wide. The gaps between them also keep vertical channels open from the bank pins.
proc capped_strip {x0 y0 x1 y1 density pitch} {
    set width [expr {$pitch * (100 - $density) / 100.0}]
    for {set x $x0} {$x + $width <= $x1} {set x [expr {$x + $pitch}]} {
        hard_blockage $x $y0 [expr {$x + $width}] $y1
    }
}

# OUTLINE
# The free area, core less macros and their pin-edge halos, holds the cells and spares at the target utilization. The
# height is then chosen so that the die, five times as high as the partition and its two channels, leaves a top area
# between the inner partitions that the top's cells fill to about half. Height is rounded up to whole rows and width to
# whole sites.
set bank_master [[ord::get_db] findMaster $bank_macro]
set peak_master [[ord::get_db] findMaster $peak_macro]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set peak_width [ord::dbu_to_microns [$peak_master getWidth]]
set peak_height [ord::dbu_to_microns [$peak_master getHeight]]
set macro_area [expr {4 * $bank_width * ($bank_height + $bank_halo) + $peak_width * ($peak_height + $peak_halo)}]
set placed_cell_area [expr {$routed_cell_area * (1.0 + $spare_cell_share)}]
set partition_area [expr {$macro_area + $placed_cell_area / $utilization_target}]

proc top_area_surplus {height} {
    set die_height [expr {$height + 2 * $::channel_height}]
    set top_width [expr {5 * $die_height - 4 * $::partition_area / $height - 2 * $::partition_gap}]
    return [expr {$top_width * $die_height - $::top_cell_area / $::top_cell_density}]
}

set low 1000.0
set high 2000.0
for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    if {[top_area_surplus $middle] < 0} {
        set low $middle
    } else {
        set high $middle
    }
}
set die_height [expr {ceil($high / $row_height) * $row_height}]
set die_width [expr {ceil($partition_area / $die_height / $site_width) * $site_width}]
if {$die_width < 2 * $bank_width + $column_gap} {
    error "floorplan: $die_width um leaves no room for two bank columns"
}
puts [format "floorplan: outline %.2f x %.2f um, free area %.0f um2 for %.0f um2 of cells" \
    $die_width $die_height [expr {$die_width * $die_height - $macro_area}] $placed_cell_area]

# DIE AND ROWS
# The core is the die: banks stand flush with its edges, and the supply pins are straps rather than a ring.
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite
make_cell_tracks

# ENSEMBLE BANKS
# North banks face their pins down and south banks, mirrored, face them up, so every bank pin opens onto the central band.
# The west column stands flush with the far edge and the east column 20 um from it, so the width beyond the east
# column is a pocket of rows on the pin edge beside each east bank.
set banks [macros_of $bank_macro]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 $bank_macro, found [llength $banks]"
}
set east_column [expr {$bank_width + $column_gap}]
set pocket_west [expr {$east_column + $bank_width}]
set north_row [expr {$die_height - $bank_height}]
place_fixed [lindex $banks 0] 0.0 $north_row R0
place_fixed [lindex $banks 1] $east_column $north_row R0
place_fixed [lindex $banks 2] 0.0 0.0 MX
place_fixed [lindex $banks 3] $east_column 0.0 MX

# PEAK MEMORY
# The 64x64 stands at the west edge in the middle of the band, its pins facing the lanes below it.
set peak [macros_of $peak_macro]
if {[llength $peak] != 1} {
    error "floorplan: expected 1 $peak_macro, found [llength $peak]"
}
set peak [lindex $peak 0]
set band_bottom $bank_height
set band_top $north_row
set band_middle [expr {round(($band_bottom + $band_top) / 2.0 / $row_height) * $row_height}]
place_fixed $peak 0.0 $band_middle R0

cut_rows

# KEEP-OUTS
# Halos keep the pin edges free for access, and the capped strips beyond them leave room for the lane muxes' wiring.
foreach x0 [list 0.0 $east_column] {
    set x1 [expr {$x0 + $bank_width}]
    hard_blockage $x0 [expr {$north_row - $bank_halo}] $x1 $north_row
    capped_strip $x0 [expr {$north_row - $bank_halo - $capped_strip_depth}] $x1 [expr {$north_row - $bank_halo}] $capped_strip_density $capped_strip_pitch
    hard_blockage $x0 $bank_height $x1 [expr {$bank_height + $bank_halo}]
    capped_strip $x0 [expr {$bank_height + $bank_halo}] $x1 [expr {$bank_height + $bank_halo + $capped_strip_depth}] $capped_strip_density $capped_strip_pitch
}
hard_blockage 0.0 [expr {$band_middle - $peak_halo}] $peak_width $band_middle

# The gap between bank columns holds no cells, and its rows are removed so that no rail reaches the die edge.
hard_blockage $bank_width 0.0 $east_column $bank_height
hard_blockage $bank_width $north_row $east_column $die_height
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_gap [expr {[$box xMin] >= [dbu $bank_width] && [$box xMax] <= [dbu $east_column]}]
    set in_bank_rows [expr {[$box yMax] <= [dbu $bank_height] || [$box yMin] >= [dbu $north_row]}]
    if {$in_gap && $in_bank_rows} {
        odb::dbRow_destroy $row
    }
}

# PINS
# Every signal pin is on the east edge. Results leave beside the north pocket and RF enters beside the south pocket, so
# that the result FIFO, the write path and their port buffers fill the pockets; control pins take the band between.
set pin_margin 10.0
set result_pins [get_ports {result_* seq_busy seq_sweeping}]
set control_pins [get_ports {clk rst_n seq_clock_enable seq_memory_enable seq_start seq_buffer seq_abort mbist_* test_*}]
set write_pins [get_ports {rf_*}]
set_io_pin_constraint -pin_names $result_pins -region right:[expr {$north_row + $pin_margin}]-[expr {$die_height - $pin_margin}]
set_io_pin_constraint -pin_names $control_pins -region right:[expr {$bank_height + $bank_halo}]-[expr {$north_row - $bank_halo}]
set_io_pin_constraint -pin_names $write_pins -region right:$pin_margin-[expr {$bank_height - $pin_margin}]
place_pins -hor_layers $pin_layers -ver_layers Metal4 -min_distance 2 -corner_avoidance 0

# ROOT CLOCK GATE
# The root gate stands at the clock pin, so the enable budget counts from the clock at the pin.
set clock_net [[$block findBTerm clk] getNet]
set root_gate ""
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set root_gate [$pin getInst]
    }
}
if {$root_gate eq ""} {
    error "floorplan: no sg13g2_slgcp_1 on the clock pin"
}
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set gate_width [ord::dbu_to_microns [[$root_gate getMaster] getWidth]]
set gate_x [expr {floor(($die_width - $gate_width - 10.0) / $site_width) * $site_width}]
set gate_y [expr {floor([ord::dbu_to_microns [$clock_pin_box yMin]] / $row_height) * $row_height}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [dbu $gate_y]} {
        set gate_orientation [$row getOrient]
    }
}
place_fixed $root_gate $gate_x $gate_y $gate_orientation
