# ============================================================================
# metal_final.tcl : database, checks and timing of the metal-only ECO
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_libraries
read_def $flow_dir/6_final.def
set ::clock_tree_built 1
load_scenes
set started [clock seconds]

source $::env(PLATFORM_RC)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db $flow_dir/6_final.odb
write_verilog $flow_dir/6_final.v

# ----------------------------------------------------------------------------
# Wiring checks
# ----------------------------------------------------------------------------

# The rules are checked over the whole block, since the route session saw
# the held wires only as special shapes.
drt::check_drc -output_file $reports_dir/6_final_drc.rpt
set routing [check_routing 6_final $reports_dir/6_final_drc.rpt]
set wiring_faults 0
foreach file $::env(WIRING_CHECK) {
    source $file
    set wiring_faults [wiring_faults]
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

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

# The new logic by name: the held-beat register W, the flag F, the header
# register H, the read path and header bit 26
set new_ends {
    spare_75_flop/D spare_95_flop/D spare_71_flop/D
    u_packet.readback_data\[10\]$_DFFE_PP_/D
    u_output.east_skid_buffer.skid_data\[26\]$_DFFE_PP_/D
    u_output.east_skid_buffer.output_data\[26\]$_DFFE_PP_/D
}
set new_paths [open $reports_dir/6_final_west_stall.txt w]
foreach end $new_ends {
    foreach {scene kind} {func_slow max func_fast min} {
        with_output_to_variable path [list report_checks -path_delay $kind -scenes $scene -to [get_pins $end] \
            -fields {slew cap fanout} -digits 3]
        puts $new_paths $path
    }
}
foreach start {spare_75_flop/Q spare_95_flop/Q spare_71_flop/Q} {
    with_output_to_variable path [list report_checks -path_delay max -scenes func_slow \
        -from [get_pins $start] -group_path_count 3 -endpoint_path_count 1 -digits 3]
    puts $new_paths $path
}
close $new_paths

report_stage 6_final $started
set summary [open $reports_dir/6_final_summary.txt a]
dict for {name value} $routing {
    puts $summary [format "%-20s %d" $name $value]
}
puts $summary [format "%-20s %d" wiring_faults $wiring_faults]
close $summary
