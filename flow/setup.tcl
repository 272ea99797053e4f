# ============================================================================
# setup.tcl : libraries and stage databases for every step
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set flow_dir    $::env(FLOW_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

set slow_libraries [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)]
set fast_libraries [concat $::env(STDCELL_FAST_LIB) $::env(SRAM_FAST_LIBS)]
set scenes         {func_slow func_fast shift_slow shift_fast}

proc read_libraries {} {
    foreach lib $::slow_libraries {
        read_liberty $lib
    }
}

proc read_constraints {} {
    foreach mode {func shift} {
        set ::env(MODE) $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        set_mode $mode
        set_max_transition $::max_slew [current_design]
    }
    apply_layout_options
}

# Options of the layout tool that a speed grade or a release adds, given
# after the constraints, one file or several
proc apply_layout_options {} {
    if {[info exists ::env(LAYOUT_OPTIONS)]} {
        foreach file $::env(LAYOUT_OPTIONS) {
            source $file
        }
    }
}

# From the clock tree on, every step times both modes at both corners. The
# slow libraries are read first, so they give the cells' pins and functions.
proc load_scenes {} {
    foreach lib $::fast_libraries {
        read_liberty $lib
    }
    read_constraints
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libraries
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        add_sram_hold_margin
    }
}

# Hold into the SRAMs keeps a wider margin than the rest, by a larger hold
# uncertainty at their clock pins. This holds in the flow only.
proc add_sram_hold_margin {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/$::macro_clock_pin]
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $pins
    }
}

# Moves an instance pin to another net, and drops a tie cell or net that
# is left with nothing to drive.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL" || [$old getName] eq [$net getName]} {
        return
    }
    set loads [llength [$old getBTerms]]
    foreach other [$old getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    foreach other [$old getITerms] {
        set cell [$other getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
            odb::dbInst_destroy $cell
        }
    }
    odb::dbNet_destroy $old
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

# Cell count, area and worst slack of every scene, one line each
proc report_stage {stage started} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cells 0
    set fill  0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match sg13g2_fill* [$master getName]]} {
            incr fill
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set summary [open $::reports_dir/${stage}_summary.txt w]
    puts $summary [format "%-20s %d"       cells       $cells]
    puts $summary [format "%-20s %d"       fill_cells  $fill]
    puts $summary [format "%-20s %.0f um2" cell_area   $cell_area]
    puts $summary [format "%-20s %.0f um2" macro_area  $macro_area]
    puts $summary [format "%-20s %.1f %%"  utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    if {[llength [get_scenes]] > 1} {
        foreach scene $::scenes {
            puts $summary [format "%-20s %8.3f ns %10.3f ns" ${scene}_setup \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
            puts $summary [format "%-20s %8.3f ns %10.3f ns" ${scene}_hold \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    } else {
        puts $summary [format "%-20s %8.3f ns %10.3f ns" setup [worst_slack -max] [total_negative_slack -max]]
    }
    puts $summary [format "%-20s %d s"     run_time    [expr {[clock seconds] - $started}]]
    close $summary
}

# Router markers, unrouted signal nets and antenna violations
proc check_routing {stage drc_report} {
    set markers 0
    if {[file exists $drc_report]} {
        set drc_file [open $drc_report]
        set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
        close $drc_file
    }

    # A signal net with two or more pins and no wire is left unrouted.
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set unrouted_file [open $::reports_dir/${stage}_unrouted.txt w]
    puts $unrouted_file [join $unrouted \n]
    close $unrouted_file

    set antennas [check_antennas -report_file $::reports_dir/${stage}_antenna.rpt]
    dict create router_drc_markers $markers unrouted_nets [llength $unrouted] antennas $antennas
}
