source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
file mkdir $build/views

# One corner per session: with several corners loaded, the fast view would get the slow corner's clock-to-output.
read_views [list $corner]
if {$stage eq "final" || [string match eco* $stage]} {
    read_db $build/$stage/$design.odb
} else {
    read_db $build/$stage.odb
}
set ::timing_view 1
if {$stage ni {floorplan scan grid global_place place}} {
    set ::clock_tree_built 1
}
read_sdc $flow_sdc
set_parasitic_estimates

# PARASITICS
# A hand-off layout takes sign-off's extraction at this corner, a routed trial the flow's own, and a placed one estimates.
if {$stage eq "final" || [string match eco* $stage]} {
    set spef [glob $::env(VIEW_PARASITICS)/${corner}_*.spef]
    file copy -force $spef $build/views/${design}_$corner.spef
    read_spef $build/views/${design}_$corner.spef
} elseif {$stage in {route fill}} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/views/${design}_$corner.spef
    read_spef $build/views/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# PHYSICAL VIEW
# Obstructions grow by one pitch: the default of ten merges the partition's TopMetal1 straps into one block, which
# leaves the top no TopMetal1 over the partitions.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 1 $build/views/$design.lef
}
