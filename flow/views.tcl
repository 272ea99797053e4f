# ============================================================================
# views.tcl : abstract LEF and routed netlist for hand-off
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set top       $::env(TOP)

read_db $::env(FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every routing layer in use is blocked over the whole block, so that the
# chip's wires cross it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill cells carry no signal pin, and the kit has no tap cell.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[lsearch -exact $physical $name] >= 0} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
    }
}
puts "views: cells left out of the netlist: $physical"
write_verilog -remove_cells $physical $views_dir/$top.v
