# ============================================================================
# place_repair.tcl : design repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_scan_chains
set started [clock seconds]

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

set ::env(MODE) func
read_sdc $::env(SDC_FILE)
set_max_transition $max_slew [current_design]
apply_layout_options
unset_case_analysis [get_ports $scan_enable_port]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The fanout limit of 8 gives scan_en and the chain ends their buffer trees.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_power_grid -net VDD -error_file $reports_dir/3_place_vdd.rpt
check_power_grid -net VSS -error_file $reports_dir/3_place_vss.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 3 > $reports_dir/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/3_place_electrical.txt

report_stage 3_place $started
save_stage 3_place
