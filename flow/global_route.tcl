# ============================================================================
# global_route.tcl : global routing, timing repair and antennas
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts
set ::clock_tree_built 1
load_scenes
set started [clock seconds]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5. TopMetal1 holds the grid and
# TopMetal2 belongs to the chip.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route_unrepaired $started

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set antenna_before [check_antennas -report_file $reports_dir/5_1_antenna_before.rpt]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
set antenna_after [check_antennas -report_file $reports_dir/5_1_antenna.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set stage_name 5_1_global_route
source [file join [file dirname [info script]] clock_report.tcl]
report_checks -path_delay max -scenes func_slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 3 > $reports_dir/5_1_global_route_paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports_dir/5_1_global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/5_1_global_route_electrical.txt

report_stage 5_1_global_route $started
set summary [open $reports_dir/5_1_global_route_summary.txt a]
puts $summary [format "%-20s %d" antennas_before_repair $antenna_before]
puts $summary [format "%-20s %d" antennas $antenna_after]
close $summary

save_stage 5_1_global_route
