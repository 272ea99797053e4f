# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Fill and decap cells have no signal pins and no place in a simulation.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    if {!$signals && [lsearch -exact $physical [$master getName]] < 0} {
        lappend physical [$master getName]
    }
}
puts "NETLIST physical-only cells left out: $physical"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
