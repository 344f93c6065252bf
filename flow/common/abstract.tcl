# ==============================================================================
# abstract.tcl  block abstract for the level above
# ==============================================================================

# Every routing layer up to the top one is blocked over the whole die, so
# the top reaches the block only at its pins and supply straps.
proc write_block_abstract {file_name} {
    write_abstract_lef -bloat_occupied_layers $file_name.tmp
    file rename -force $file_name.tmp $file_name
}
