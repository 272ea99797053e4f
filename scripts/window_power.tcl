# ============================================================================
# window_power.tcl : power of one activity window
# ============================================================================

set def_file  $::env(DEF_FILE)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_def $def_file

set ::env(MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
    read_spef $spef_file
    puts "POWER parasitics extracted"
} else {
    source $::env(PLATFORM_RC)
    estimate_parasitics -placement
    puts "POWER parasitics estimated"
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation
report_power -digits 6
