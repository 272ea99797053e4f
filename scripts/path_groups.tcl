# ============================================================================
# path_groups.tcl : worst slack by path group at a stage
# ============================================================================

source flow/setup.tcl

set stage       $::env(STAGE)
set report_file $::env(REPORT_FILE)
set window      0.5

load_stage $stage
set tree_built [expr {$stage in {4_cts 5_1_global_route 5_2_route 6_final}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
load_scenes
source $::env(PLATFORM_RC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Before the tree, the macro clock pins get the lead that the tree builds,
# so that the read paths are judged as they will be.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clocks [get_pins [$inst getName]/$macro_clock_pin]
    }
}
if {!$tree_built} {
    foreach mode {func shift} {
        set_mode $mode
        set_clock_latency [expr {-$macro_clock_lead}] $macro_clocks
    }
}

# Parasitics of the stage
switch -glob $stage {
    3_* - 4_cts        { estimate_parasitics -placement }
    5_1_global_route   { estimate_parasitics -global_routing }
    5_2_route - 6_final { read_spef $flow_dir/$stage.spef }
    default            { error "path_groups: unknown stage $stage" }
}

# ----------------------------------------------------------------------------
# Groups by start and end
# ----------------------------------------------------------------------------

proc path_group {start end} {
    if {$start eq "scan_en"} {
        return scan_enable
    }
    if {[string match *u_macro/* $start]} {
        return sram_read
    }
    if {[string match *u_macro/* $end]} {
        return sram_input
    }
    if {[string match {*gate*.u_cell/GATE} $end]} {
        return gate_enable
    }
    if {$start eq "east_tready"} {
        return east_ready
    }
    if {[string first / $start] < 0} {
        return input_port
    }
    if {[string first / $end] < 0} {
        return output_port
    }
    if {[string match {g_lane*} $end]} {
        return lane
    }
    if {[string match {u_gain.g_unit*accumulate*} $end]} {
        return accumulator
    }
    if {[string match {u_tracker*} $end]} {
        return position_update
    }
    if {[regexp {^(u_controller|u_packet|u_scheduler|u_grid|result_|config_read_target)} $end]} {
        return idle_units
    }
    return other
}

set groups {sram_read sram_input gate_enable lane accumulator position_update idle_units input_port
            east_ready output_port scan_enable other}

set report [open $report_file w]
puts $report "stage $stage, paths within $window ns of zero, flow margins setup $setup_margin ns hold $hold_margin ns"
puts $report [format "%-11s %-6s %-16s %9s %8s %8s  %s" scene check group worst_ns margin failing worst_path]

foreach {scene check margin} [list func_slow max $setup_margin shift_slow max $setup_margin \
                                  func_fast min $hold_margin shift_fast min $hold_margin] {
    set worst  [dict create]
    set paths  [dict create]
    set short  [dict create]
    set failed [dict create]
    foreach group $groups {
        dict set short $group 0
        dict set failed $group 0
    }
    foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $window] {
        set slack [get_property $path_end slack]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        set group [path_group $start $end]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
            dict set paths $group "$start -> $end"
        }
        if {$slack < $margin} {
            dict incr short $group
        }
        if {$slack < 0} {
            dict incr failed $group
        }
    }
    foreach group $groups {
        if {[dict exists $worst $group]} {
            puts $report [format "%-11s %-6s %-16s %9.3f %8d %8d  %s" $scene $check $group \
                [dict get $worst $group] [dict get $short $group] [dict get $failed $group] \
                [dict get $paths $group]]
        } else {
            puts $report [format "%-11s %-6s %-16s %9s %8d %8d" $scene $check $group "> $window" 0 0]
        }
    }
}

# ----------------------------------------------------------------------------
# Coarse gate enables by name
# ----------------------------------------------------------------------------

# Enables are launched by registers late in the tree and captured by gates
# at the root, so each is read on its own, setup slow and hold fast.
puts $report ""
puts $report [format "%-40s %9s %9s  %s" gate_enable setup_ns hold_ns launched_by]
foreach inst [lsort [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]] {
    set name [get_full_name $inst]
    if {![string match $coarse_gate_cell $name]} {
        continue
    }
    set pin [get_pins $name/GATE]
    set setup_path [find_timing_paths -path_delay max -scenes func_slow -to $pin]
    set hold_path  [find_timing_paths -path_delay min -scenes func_fast -to $pin]
    if {$setup_path eq "" || $hold_path eq ""} {
        puts $report [format "%-40s %9s %9s" $name untimed untimed]
        continue
    }
    puts $report [format "%-40s %9.3f %9.3f  %s" $name [get_property $setup_path slack] \
        [get_property $hold_path slack] [get_full_name [get_property $setup_path startpoint]]]
}
close $report
