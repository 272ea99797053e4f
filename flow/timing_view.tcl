# ============================================================================
# timing_view.tcl : Liberty view of the block at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set top    $::env(TOP)

read_db $::env(FLOW_DIR)/6_final.odb
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}

# The constraints take the built tree's propagated latencies.
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_DIR)/${top}_$corner.lib
