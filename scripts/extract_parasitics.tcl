foreach path $::env(EXTRACT_LEFS) {
    read_lef $path
}
read_db $::env(EXTRACT_DB)

# EXTRACTION
# The kit's rule file is read at its first corner, as the flow does for the partition's views.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
