# ============================================================================
# setup.tcl : libraries and stage databases for every step
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set flow_dir    $::env(FLOW_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

proc read_libraries {} {
    foreach lib [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
        read_liberty $lib
    }
}

# A stage starts from the database of the one before; the first reads LEF.
proc load_stage {stage} {
    if {$stage eq "netlist"} {
        foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
            read_lef $lef
        }
        read_libraries
        read_verilog $::env(SYNTH_NETLIST)
        link_design $::env(TOP)
    } else {
        read_db $::flow_dir/$stage.odb
        read_libraries
    }
}

# DEF takes a placement blockage as soft or as partial, not both, so the DEF
# copy keeps only the density of the soft partial blockages.
proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {[$blockage isSoft] && $density > 0 && $density < 100} {
            set box [$blockage getBBox]
            set copy [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $copy setMaxDensity $density
            odb::dbBlockage_destroy $blockage
        }
    }
    write_def $::flow_dir/$stage.def
}
