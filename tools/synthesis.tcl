# ============================================================================
# synthesis.tcl : gatesyn script for the flat block
# ============================================================================

set top      $::env(TOP)
set out_dir  $::env(SYNTH_DIR)
set netlist  $::env(SYNTH_NETLIST)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, because the first library sets the units.
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Scan flops are swapped in after the floorplan, and delay cells serve hold
# repair only, so neither may appear here.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Register and gating rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and duplicates, so that the sign-off
# RTL comparison can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

set ::env(MODE) func
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cell_usage.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_netlist -flat $netlist

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

set all_cells   0
set logic_cells 0
set flops       0
set gates       0
set macros      0
set cell_area   0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr all_cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {^sg13g2_(buf_|tiehi|tielo)} $master]} {
        continue
    }
    incr logic_cells
    if {[regexp {^sg13g2_dfrbp} $master]} {
        incr flops
    }
    if {$master eq $::env(CLOCK_GATE_CELL)} {
        incr gates
    }
}

set summary [open $out_dir/counts.txt w]
puts $summary [format "%-16s %s" lanes        [expr {[info exists ::env(LANES)] ? $::env(LANES) : ""}]]
puts $summary [format "%-16s %d" cells        $all_cells]
puts $summary [format "%-16s %d" logic_cells  $logic_cells]
puts $summary [format "%-16s %d" flops        $flops]
puts $summary [format "%-16s %d" clock_gates  $gates]
puts $summary [format "%-16s %d" macros       $macros]
puts $summary [format "%-16s %.1f" cell_area_um2 $cell_area]
close $summary
