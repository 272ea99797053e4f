# ============================================================================
# placement.tcl : global placement, design repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_power_grid
set started [clock seconds]

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

set ::env(MODE) func
read_sdc $::env(SDC_FILE)

# Shift paths share the functional netlist; with scan_en free they are timed
# too, and later get their hold repair.
unset_case_analysis [get_ports $scan_enable_port]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Every switching port gets its own buffer at the edge.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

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

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set summary [open $reports_dir/3_place_summary.txt w]
puts $summary [format "%-20s %d"        cells         $cells]
puts $summary [format "%-20s %.0f um2"  cell_area     $cell_area]
puts $summary [format "%-20s %.0f um2"  macro_area    $macro_area]
puts $summary [format "%-20s %.1f %%"   utilization   [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-20s %.3f ns"   setup_wns     [worst_slack -max]]
puts $summary [format "%-20s %.3f ns"   setup_tns     [total_negative_slack -max]]
puts $summary [format "%-20s %d s"      run_time      [expr {[clock seconds] - $started}]]
close $summary

save_stage 3_place
