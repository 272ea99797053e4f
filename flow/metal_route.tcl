# ============================================================================
# metal_route.tcl : route the ECO's nets with all other wiring held
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set flow_dir    $::env(FLOW_DIR)
set reports_dir $::env(REPORTS_DIR)
set started [clock seconds]

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $flow_dir/6_2_scratch.def

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Only Metal2 and Metal3 take new wire; pins on Metal1 are reached by via.
# Every held net is special here, so the router sees its wires as fixed
# shapes.
# A tapped net with wire above Metal3 keeps it: the router loads sound wire
# and adds only the missing branch, and the splice checks that the old wire
# stands and that nothing new lies above Metal3.
set_routing_layers -signal Metal2-Metal5
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend routed_nets [$net getName]
    }
}
set detailed_route_options {}
foreach file $::env(ROUTE_OPTIONS) {
    source $file
}

global_route -guide_file $flow_dir/6_2_scratch.guide -verbose
detailed_route -output_drc $reports_dir/6_3_route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    {*}$detailed_route_options -verbose 1

write_def $flow_dir/6_3_routed.def
puts "metal_route: [expr {[clock seconds] - $started}] s"
