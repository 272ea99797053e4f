# ============================================================================
# clock.tcl : clock tree, early macro taps and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
load_scenes
set started [clock seconds]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The partial blockages over the channels only guided global placement.
# Sign-off's placement check reads a partial blockage from DEF as a hard one
# and fails every cell inside, so they are taken out once placement is done.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Coarse gates at the root
# ----------------------------------------------------------------------------

# The coarse gates stand in a block of rows just above the clock pin, so that
# in idle only the short trunk up to them toggles.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set row       [lindex [$block getRows] 0]
set row_y     [[$block getCoreArea] yMin]
set row_step  [[$row getSite] getHeight]

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match $coarse_gate_cell [$inst getName]]} {
        lappend gates $inst
    }
}
set per_row [expr {([llength $gates] + $coarse_gate_rows - 1) / $coarse_gate_rows}]
set width   [[[lindex $gates 0] getMaster] getWidth]
set index   0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set column [expr {$index % $per_row}]
    set level  [expr {$index / $per_row + 1}]
    set x [expr {$clock_x + ($column - $per_row / 2) * 2 * $width}]
    set y [expr {$row_y + $level * $row_step}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement

# The tree builder would move each gate to its subtree, so the gates are
# fixed where they stand.
foreach inst $gates {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clocks [get_pins [$inst getName]/$macro_clock_pin]
    }
}
foreach mode {func shift} {
    set_mode $mode
    set_clock_latency [expr {-$macro_clock_lead}] $macro_clocks
}

# The layout tool adds options of its own for the early taps and the skew
# bound, where it has them.
set tool_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -apply_ndr $clock_ndr {*}$tool_options

# Spare flops (release 1.4) stay free until the tree takes them, and are
# then kept from the repairs, which resized one at a chain's end.
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

add_sram_hold_margin

estimate_parasitics -placement
report_stage 4_cts_tree $started

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set stage_name 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
report_checks -path_delay max -scenes func_slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 3 > $reports_dir/4_cts_paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports_dir/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/4_cts_electrical.txt

report_stage 4_cts $started
save_stage 4_cts
