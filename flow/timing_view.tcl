# ============================================================================
# timing_view.tcl : Liberty view of the block at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set top    $::env(TOP)

read_db $::env(FLOW_DIR)/6_final.odb
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}

# The resolved func constraints without their input drivers, which
# write_timing_model would count into every arc
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_DIR)/${top}_$corner.lib
