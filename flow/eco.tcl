# ============================================================================
# eco.tcl : timing fixes on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_2_route
set ::clock_tree_built 1
load_scenes
set started [clock seconds]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Endpoints that miss
# ----------------------------------------------------------------------------

# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/6_eco_start.spef
read_spef $flow_dir/6_eco_start.spef

# An endpoint misses when it has less slack than the repairs aim for, since
# sign-off's slow corner reads setup worse than this extraction.
set setup_misses {}
set hold_misses  {}
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < $setup_margin} {
        lappend setup_misses $scene
    }
    if {[worst_slack -min -scene $scene] < $hold_margin} {
        lappend hold_misses $scene
    }
}
puts "eco: setup misses in {$setup_misses}, hold misses in {$hold_misses}"

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

# Nothing changes on a routed database that meets timing in every scene.
file delete -force $reports_dir/6_final_drc.rpt
set rerouted 0
if {[llength $setup_misses] || [llength $hold_misses]} {
    remove_fillers
    global_route -start_incremental
    # Setup goes first, and hold is mended after it, since setup repair can
    # take hold slack away.
    if {[llength $setup_misses]} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    detailed_route -output_drc $reports_dir/6_final_drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] \
        -verbose 1
    filler_placement $fill_cells
    global_connect
    set rerouted 1
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

check_placement -verbose
set drc_report $reports_dir/[expr {$rerouted ? "6_final" : "5_2_route"}]_drc.rpt
set routing [check_routing 6_final $drc_report]
save_stage 6_final
write_verilog $flow_dir/6_final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
set stage_name 6_final
source [file join [file dirname [info script]] clock_report.tcl]
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 3 > $reports_dir/6_final_paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast func_slow shift_slow} -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $reports_dir/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/6_final_electrical.txt

report_stage 6_final $started
set summary [open $reports_dir/6_final_summary.txt a]
puts $summary [format "%-20s %d" rerouted $rerouted]
dict for {name value} $routing {
    puts $summary [format "%-20s %d" $name $value]
}
close $summary
