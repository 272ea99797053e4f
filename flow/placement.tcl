# ============================================================================
# placement.tcl : port buffers and global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_power_grid
set started [clock seconds]

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

set ::env(MODE) func
read_sdc $::env(SDC_FILE)
set_max_transition $max_slew [current_design]
apply_layout_options

# Shift paths share the functional netlist; with scan_en free they are timed
# too, and later get their hold repair.
unset_case_analysis [get_ports $scan_enable_port]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Synthesis ties every unused flop reset to one tie cell. Each load gets a
# tie cell of its own, because a buffer tree on a constant net escapes the
# repairs' slew checks while sign-off still times it.
set cell_library [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
foreach port $tie_ports {
    repair_tie_fanout $cell_library/$port
}

# Every switching port gets its own buffer at the edge.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 3_1_place_global $started
save_stage 3_1_place_global
