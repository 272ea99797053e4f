# ============================================================================
# floorplan.tcl : outline, macro placement, keep-outs and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]
load_stage netlist

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Flops count at the size of their scan twins, which replace them next.
set twins      [dict create {*}$scan_twins]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set grid_master [$db findMaster $grid_macro]
set list_master [$db findMaster $list_macro]
set grid_width  [microns [$grid_master getWidth]]
set grid_height [microns [$grid_master getHeight]]
set list_height [microns [$list_master getHeight]]

set grid_banks    [dict create]
set gain_memories {}
set point_lists   {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set master [[$inst getMaster] getName]
    if {$master eq $list_macro} {
        lappend point_lists $inst
    } elseif {$master eq $grid_macro && [regexp $grid_pattern [$inst getName] -> copy bank]} {
        dict set grid_banks $copy $bank $inst
    } elseif {$master eq $grid_macro} {
        lappend gain_memories $inst
    } else {
        error "floorplan: macro [$inst getName] of $master has no place in the plan"
    }
}
if {[dict size $grid_banks] != 2 || [llength [dict values [dict get $grid_banks 0]]] != 4
    || [llength [dict values [dict get $grid_banks 1]]] != 4} {
    error "floorplan: expected grid banks 0 to 3 of copies 0 and 1, found [dict keys $grid_banks]"
}
if {[llength $gain_memories] != 2 || [llength $point_lists] != 1} {
    error "floorplan: expected two gain memories and one control-point list"
}
set point_list [lindex $point_lists 0]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The grid column stacks four facing pairs, and the north edge holds the grid
# column and both gain memories side by side, which bound the core from below.
set pair_pitch   [expr {2 * $grid_height + $grid_channel + $pair_gap}]
set least_height [expr {4 * $pair_pitch - $pair_gap}]
set least_width  [expr {3 * $grid_width + 2 * $macro_gap + $east_strip_width}]

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# The die is the outline that the chip places, so it takes the aspect ratio.
# The core inside it, less the margins, holds cells and macros at the
# starting utilization: (W - 2 mx) (W / a - 2 my) = area, solved for W.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set quadratic [expr {1.0 / $die_aspect}]
set linear    [expr {-2.0 * ($core_margin_y + $core_margin_x / $die_aspect)}]
set constant  [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
set die_width [expr {(-$linear + sqrt($linear * $linear - 4.0 * $quadratic * $constant)) / (2.0 * $quadratic)}]
set die_width [expr {max($die_width, $least_width + 2 * $core_margin_x,
                         ($least_height + 2 * $core_margin_y) * $die_aspect)}]

# Height to whole rows, then width to whole sites at the aspect ratio
set die_y1      [snap [expr {$die_width / $die_aspect}] $row_height]
set die_x1      [snap [expr {$die_y1 * $die_aspect}] $site_width]

if {[info exists outline_def]} {
    lassign [read_outline $outline_def] outline_die outline_pins
    if {$::dbu != 1000} {
        error "floorplan: the outline DEF is read at 1000 units a micron, the database has $::dbu"
    }
    lassign $outline_die die_x1 die_y1
}
set core_x0     $core_margin_x
set core_y0     $core_margin_y
set core_x1     [expr {$die_x1 - $core_margin_x}]
set core_y1     [expr {$die_y1 - $core_margin_y}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

proc add_blockage {x0 y0 x1 y1 {density 100.0}} {
    set box [odb::dbBlockage_create $::block \
        [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    # A partial blockage is also marked soft: the global placer keeps to its
    # density either way, but the legalizer empties a blockage that is not.
    if {$density < 100.0} {
        $box setMaxDensity $density
        $box setSoft
    }
}

# Grid column: copy 0 (A) bank k mirrored below copy 1 (B) bank k, pins
# facing each other across the channel, backs of neighbouring pairs one gap
# apart.
set stack_y  [expr {$core_y0 + [snap [expr {($core_height - $least_height) / 2}] $row_height]}]
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
    set low_y     [expr {$stack_y + $bank * $pair_pitch}]
    set channel_y [expr {$low_y + $grid_height}]
    set high_y    [expr {$channel_y + $grid_channel}]
    place_fixed [dict get $grid_banks 0 $bank] $core_x0 $low_y  MX
    place_fixed [dict get $grid_banks 1 $bank] $core_x0 $high_y R0
    lappend channels [list $channel_y $high_y]
    add_blockage $core_x0 $channel_y [expr {$core_x0 + $grid_width}] $high_y $channel_density
}
set column_x1 [expr {$core_x0 + $grid_width}]

# The rows above and below the grid stack reach the rest of the core only
# through the gaps beside the first gain memory and the control-point list.
# Logic placed there overflowed the global routes at those gaps, so they take
# no cells.
add_blockage $core_x0 $high_y $column_x1 $core_y1
add_blockage $core_x0 $core_y0 $column_x1 $stack_y

# Gain memories on the north edge, pins facing down
set gain_x [snap [expr {$column_x1 + $macro_gap}] $site_width]
set gain_y [expr {$core_y1 - $grid_height}]
foreach inst $gain_memories {
    place_fixed $inst $gain_x $gain_y R0
    add_blockage [expr {$gain_x - $macro_gap}] $gain_y $gain_x $core_y1 $channel_density
    set gain_x [snap [expr {$gain_x + $grid_width + $macro_gap}] $site_width]
}
set gain_x1 [expr {$gain_x - $macro_gap}]

# Control-point list on the south edge, pins facing up
set list_x [snap [expr {$column_x1 + $macro_gap}] $site_width]
place_fixed $point_list $list_x $core_y0 MX
add_blockage $column_x1 $core_y0 $list_x [expr {$core_y0 + $list_height}] $channel_density
set list_x1 [expr {$list_x + $grid_width}]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# West stream at the mouths of the two middle channels, one half each
set west_low  [concat [lrange [ports {west_tdata*}] 0 31] west_tvalid west_tready]
set west_high [concat [lrange [ports {west_tdata*}] 32 63] west_tlast west_tuser]
lassign [lindex $channels 1] y0 y1
set_io_pin_constraint -pin_names $west_low  -region left:[expr {$y0 + $macro_halo}]-[expr {$y1 - $macro_halo}]
lassign [lindex $channels 2] y0 y1
set_io_pin_constraint -pin_names $west_high -region left:[expr {$y0 + $macro_halo}]-[expr {$y1 - $macro_halo}]

# East stream at mid-height
set east_pins [ports {east_*}]
set middle    [expr {$die_y1 / 2}]
set_io_pin_constraint -pin_names $east_pins \
    -region right:[expr {$middle - $east_pin_band / 2}]-[expr {$middle + $east_pin_band / 2}]

# Clock below the lanes' centroid, reset and scan east of it
set lanes_x [expr {($column_x1 + $core_x1 - $east_strip_width) / 2}]
set clock_x [snap [expr {max($lanes_x, $list_x1 + $macro_halo + $pin_spacing)}] $track_pitch_x]
place_pin -pin_name clk -layer $pin_layer_along -location [list $clock_x 0] -force_to_die_boundary
set south_pins [concat rst_n [ports {scan_*}]]
set south_x0   [expr {$clock_x + 10 * $pin_spacing}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x0-[expr {$south_x0 + $south_pin_band}]

if {[info exists outline_pins]} {
    # Every signal pin takes the shape and place it has in the given layout.
    set tech [$db getTech]
    foreach pin $outline_pins {
        set bterm [$block findBTerm [dict get $pin name]]
        if {$bterm eq "NULL"} {
            error "floorplan: pin [dict get $pin name] of the outline is not a port"
        }
        foreach old_pin [$bterm getBPins] {
            odb::dbBPin_destroy $old_pin
        }
        set bpin [odb::dbBPin_create $bterm]
        lassign [dict get $pin origin] x y
        foreach shape [dict get $pin shapes] {
            lassign $shape layer x0 y0 x1 y1
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
                [expr {$x + $x1}] [expr {$y + $y1}]
        }
        # The database calls DEF's FIXED status FIRM.
        $bpin setPlacementStatus [string map {FIXED FIRM} [dict get $pin status]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "floorplan: port [$bterm getName] has no pin in the outline"
        }
    }
} else {
    place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer_along -min_distance $pin_spacing
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/2_1_floorplan.txt w]
puts $report [format "%-24s %10.2f x %.2f um" core $core_width $core_height]
puts $report [format "%-24s %10.2f x %.2f um" die $die_x1 $die_y1]
puts $report [format "%-24s %10.0f um2" cell_area_with_scan $cell_area]
puts $report [format "%-24s %10.0f um2" macro_area $macro_area]
puts $report [format "%-24s %10.1f %%" utilization \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10.2f um" lanes_centroid_x $lanes_x]
puts $report [format "%-24s %10.2f um" clock_pin_x $clock_x]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts $report [format "%-48s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage 2_1_floorplan
