# ============================================================================
# equivalence_netlist.tcl : routed netlist for the equivalence check
# ============================================================================

read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The chains end on these ports, which the RTL ties low, so they are taken
# off this copy and off the reference alike.
set removed 0
foreach bterm [$block getBTerms] {
    foreach port $::env(REMOVED_PORTS) {
        if {[string match "$port\\\[*" [$bterm getName]] || [$bterm getName] eq $port} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
puts "equivalence netlist: $removed ports removed"

# ----------------------------------------------------------------------------
# Cells without outputs
# ----------------------------------------------------------------------------

# Fill and antenna diodes drive nothing and have no logic to compare.
set dropped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [lsearch -exact $dropped $name] >= 0} {
        continue
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
            incr outputs
        }
    }
    if {!$outputs} {
        lappend dropped $name
    }
}
puts "equivalence netlist: cells left out: $dropped"
write_verilog -remove_cells $dropped $::env(NETLIST_FILE)
