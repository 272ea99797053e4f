# ============================================================================
# scan.tcl : scan flop swap and test enables
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan

set db          [ord::get_db]
set block       [ord::get_db_block]
set twins       [dict create {*}$scan_twins]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "scan: no net $scan_enable_port"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Each flop is replaced by its scan twin under the same name. The scan data
# input holds the flop's own output until the chains are stitched after
# placement.
set swapped 0
set gates   0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        set instance_name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $instance_name]
        dict for {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        if {![dict exists $pins Q]} {
            dict set pins Q [odb::dbNet_create $block "${instance_name}_scan_hold"]
            [$inst findITerm Q] connect [dict get $pins Q]
        }
        [$inst findITerm SCD] connect [dict get $pins Q]
        [$inst findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {$name eq $clock_gate_cell} {
        reconnect [$inst findITerm SCE] $scan_enable
        incr gates
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
set report [open $reports_dir/2_2_scan.txt w]
puts $report [format "%-24s %d" scan_flops $swapped]
puts $report [format "%-24s %d" clock_gates $gates]
puts $report [format "%-24s %d" plain_flops_left $plain]
close $report
if {$plain} {
    error "scan: $plain flops have no scan twin"
}

save_stage 2_2_scan
