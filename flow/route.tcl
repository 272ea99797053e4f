# ============================================================================
# route.tcl : fill, detailed routing and routing checks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_global_route
set ::clock_tree_built 1
load_scenes
set started [clock seconds]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# The rows are filled ahead of detailed routing, so that the router sees
# their shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set routing [check_routing 5_2_route $reports_dir/5_2_route_drc.rpt]

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage 5_2_route

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/5_2_route.spef
read_spef $flow_dir/5_2_route.spef
set stage_name 5_2_route
source [file join [file dirname [info script]] clock_report.tcl]
report_checks -path_delay max -scenes func_slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 3 > $reports_dir/5_2_route_paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports_dir/5_2_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/5_2_route_electrical.txt

report_stage 5_2_route $started
set summary [open $reports_dir/5_2_route_summary.txt a]
dict for {name value} $routing {
    puts $summary [format "%-20s %d" $name $value]
}
close $summary
