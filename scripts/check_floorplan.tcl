# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan rules
# ============================================================================

source flow/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fails 0

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc verdict {rule problems {note ""}} {
    if {[llength $problems]} {
        incr ::fails
        puts "FAIL $rule: [llength $problems] problem(s)"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
    } else {
        puts "PASS $rule $note"
    }
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set target_utilization 0.62
set target_aspect      1.5
set utilization_growth 0.10
set signal_bottom      Metal2
set signal_top         Metal5
set wire_bottom        Metal1
set supply_layer       TopMetal1
set core_inset         20.0

set problems {}
if {$core_utilization != $target_utilization} {
    lappend problems "core_utilization is $core_utilization, not $target_utilization"
}
if {$die_aspect != $target_aspect} {
    lappend problems "die_aspect is $die_aspect, not $target_aspect"
}
if {$signal_layers ne [list $signal_bottom $signal_top]} {
    lappend problems "signal_layers are $signal_layers"
}
if {$supply_pin_layer ne $supply_layer} {
    lappend problems "supply_pin_layer is $supply_pin_layer"
}
foreach {plain twin} $scan_twins {
    if {![string match sg13g2_sdfrbp* $twin]} {
        lappend problems "$plain is swapped for $twin"
    }
}
verdict settings $problems

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set row_height  [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# The die snaps to whole rows, so its aspect may miss by one row at most.
set problems {}
set aspect [expr {$die_width / $die_height}]
if {abs($die_width - $target_aspect * $die_height) > $target_aspect * $row_height} {
    lappend problems [format "die aspect %.4f (%.2f x %.2f um)" $aspect $die_width $die_height]
}
foreach {side inset} [list \
        west  [expr {[$core xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$core xMax]}] \
        south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
    if {[microns $inset] < $core_inset} {
        lappend problems [format "core %.2f um inside the die on the %s side" [microns $inset] $side]
    }
}
verdict outline $problems [format "(die %.2f x %.2f um, aspect %.4f, core %.2f x %.2f um)" \
    $die_width $die_height $aspect $core_width $core_height]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set problems {}
if {$utilization < $target_utilization - 0.01
    || $utilization > $target_utilization + $utilization_growth} {
    lappend problems [format "utilization %.1f%%, allowed %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization - 1}] [expr {100 * ($target_utilization + $utilization_growth)}]]
}
verdict utilization $problems [format "(%.1f%%)" [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set problems {}
set banks  [dict create]
set gains  {}
set lists  {}
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed"
    }
    if {$master eq $list_macro} {
        lappend lists $inst
    } elseif {[regexp $grid_pattern $name -> copy bank]} {
        dict set banks $copy $bank $inst
    } else {
        lappend gains $inst
    }
}
if {[llength $macros] != 11 || [llength $gains] != 2 || [llength $lists] != 1} {
    lappend problems "found [llength $macros] macros, [llength $gains] gain memories, [llength $lists] lists"
}

# Grid column: copy 0 mirrored below copy 1 across the channel, pairs one gap
# apart
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
    if {![dict exists $banks 0 $bank] || ![dict exists $banks 1 $bank]} {
        lappend problems "grid bank $bank lacks a copy"
        continue
    }
    set low  [dict get $banks 0 $bank]
    set high [dict get $banks 1 $bank]
    if {[$low getOrient] ne "MX" || [$high getOrient] ne "R0"} {
        lappend problems "grid bank $bank is turned [$low getOrient] and [$high getOrient]"
    }
    set gap [microns [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
    if {abs($gap - $grid_channel) > 0.01} {
        lappend problems [format "grid bank %d channel is %.2f um" $bank $gap]
    }
    foreach inst [list $low $high] {
        if {[[$inst getBBox] xMin] != [$core xMin]} {
            lappend problems "[$inst getName] is not on the west core edge"
        }
    }
    set below [expr {$bank - 1}]
    if {$bank > 0} {
        set pair_space [microns [expr {[[$low getBBox] yMin] - [[[dict get $banks 1 $below] getBBox] yMax]}]]
        if {abs($pair_space - $pair_gap) > 0.01} {
            lappend problems [format "grid pair %d stands %.2f um above the pair below, not %.2f" \
                $bank $pair_space $pair_gap]
        }
    }
    lappend channels [list [[$low getBBox] yMax] [[$high getBBox] yMin]]
}
set column_x1 [expr {[$core xMin] + [[[ord::get_db] findMaster $grid_macro] getWidth]}]
foreach inst $gains {
    if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMax] != [$core yMax]
        || [[$inst getBBox] xMin] < $column_x1} {
        lappend problems "gain memory [$inst getName] is not on the north edge east of the grid, pins down"
    }
}
foreach inst $lists {
    if {[$inst getOrient] ne "MX" || [[$inst getBBox] yMin] != [$core yMin]
        || [[$inst getBBox] xMin] < $column_x1} {
        lappend problems "control-point list [$inst getName] is not on the south edge east of the grid, pins up"
    }
}
verdict macros $problems

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set problems {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
                       [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [lindex $keep_out 0] && [$cell_box xMin] < [lindex $keep_out 2]
            && [$cell_box yMax] > [lindex $keep_out 1] && [$cell_box yMin] < [lindex $keep_out 3]} {
            lappend problems "[$cell getName] lies in the halo of [$inst getName]"
        }
    }
}
# A routed layout no longer holds the placement blockages, so there the
# channels are held to the blockages' density instead.
set routed [expr {[info exists ::env(ROUTED_LAYOUT)] && $::env(ROUTED_LAYOUT)}]
foreach channel $channels {
    lassign $channel y0 y1
    if {$routed} {
        set used 0.0
        foreach cell $cells {
            set cell_box [$cell getBBox]
            set width  [expr {min([$cell_box xMax], $column_x1) - max([$cell_box xMin], [$core xMin])}]
            set height [expr {min([$cell_box yMax], $y1) - max([$cell_box yMin], $y0)}]
            if {$width > 0 && $height > 0} {
                set used [expr {$used + double($width) * $height}]
            }
        }
        set density [expr {100.0 * $used / (double($column_x1 - [$core xMin]) * ($y1 - $y0))}]
        if {$density > $channel_density} {
            lappend problems [format "channel at %.2f um is %.1f%% full, limit %.0f%%" \
                [microns $y0] $density $channel_density]
        }
        continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= $y0 && [$box yMax] >= $y1 && [$box xMin] <= [$core xMin]
            && [$box xMax] >= $column_x1 && [$blockage getMaxDensity] <= $channel_density} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems [format "channel at %.2f um has no partial blockage" [microns $y0]]
    }
}
verdict keep_outs $problems

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return NULL
}

# Lanes' centroid from their placed cells
set lane_x 0.0
set lane_count 0
foreach cell $cells {
    if {[string match {g_lane*} [$cell getName]]} {
        set lane_x [expr {$lane_x + ([[$cell getBBox] xMin] + [[$cell getBBox] xMax]) / 2.0}]
        incr lane_count
    }
}
set lane_x [expr {$lane_count ? $lane_x / $lane_count : 0}]
set list_x1 [expr {[llength $lists] ? [[[lindex $lists 0] getBBox] xMax] : 0}]

set problems {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [pin_box $bterm]
    if {$box eq "NULL"} {
        lappend problems "$name is not placed"
        continue
    }
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend problems "$name is on $layer"
    }
    if {[string match west_* $name]} {
        set inside 0
        foreach channel [lrange $channels 1 2] {
            if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
                set inside 1
            }
        }
        if {[$box xMin] != [$die xMin] || !$inside} {
            lappend problems [format "%s at (%.2f, %.2f) is not at a middle channel mouth" $name [microns $x] [microns $y]]
        }
    } elseif {[string match east_* $name]} {
        if {[$box xMax] != [$die xMax] || abs($y - $middle) > $east_pin_band / 2 * $dbu} {
            lappend problems [format "%s at (%.2f, %.2f) is not at mid-height on the east edge" $name [microns $x] [microns $y]]
        }
    } else {
        if {[$box yMin] != [$die yMin] || $x < $list_x1} {
            lappend problems [format "%s at (%.2f, %.2f) is not on the south edge east of the list" $name [microns $x] [microns $y]]
        }
        # Where the lanes' centroid lies above the list, the nearest point of
        # the allowed stretch takes its place.
        set clock_x [expr {max($lane_x, $list_x1)}]
        if {$name eq "clk" && abs($x - $clock_x) > 0.1 * [$core dx]} {
            lappend problems [format "clk at %.2f um is not below the lanes' centroid at %.2f um" [microns $x] [microns $lane_x]]
        }
    }
}
verdict pins $problems [format "(lanes' centroid at x = %.2f um)" [microns $lane_x]]

# A drop-in layout keeps the die and every signal pin of the layout it
# replaces.
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
    source flow/outline.tcl
    lassign [read_outline $::env(OUTLINE_DEF)] outline_die outline_pins
    set problems {}
    lassign $outline_die outline_width outline_height
    if {abs($die_width - $outline_width) > 0.0005 || abs($die_height - $outline_height) > 0.0005
        || [$die xMin] != 0 || [$die yMin] != 0} {
        lappend problems [format "die %.3f x %.3f um, outline %.3f x %.3f um" \
            $die_width $die_height $outline_width $outline_height]
    }
    set outline_names {}
    foreach pin $outline_pins {
        set name [dict get $pin name]
        lappend outline_names $name
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend problems "$name of the outline is not a port"
            continue
        }
        lassign [dict get $pin origin] x y
        set want {}
        foreach shape [dict get $pin shapes] {
            lassign $shape layer x0 y0 x1 y1
            lappend want [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        set have {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $have] ne [lsort $want]} {
            lappend problems "$name has {$have}, the outline {$want}"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $outline_names} {
            lappend problems "[$bterm getName] has no pin in the outline"
        }
    }
    verdict outline_match $problems "([llength $outline_pins] signal pins of $::env(OUTLINE_DEF))"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Follows buffers and inverters from a pin back to its source port.
proc source_port {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

set problems {}
set flops 0
set held  0
set enables [dict create]
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
        lappend problems "[$cell getName] is a $master without scan"
    }
    if {[string match sg13g2_sdf* $master] || $master eq $clock_gate_cell} {
        set enable [$cell findITerm SCE]
        set net    [$enable getNet]
        if {$net ne "NULL" && ![dict exists $enables [$net getName]]} {
            dict set enables [$net getName] [source_port $enable]
        }
        if {$net eq "NULL" || [dict get $enables [$net getName]] ne [list $scan_enable_port 0]} {
            lappend problems "[$cell getName] SCE does not follow $scan_enable_port"
        }
    }
    if {[string match sg13g2_sdf* $master]} {
        incr flops
        set data [[$cell findITerm SCD] getNet]
        if {$data ne "NULL" && $data eq [[$cell findITerm Q] getNet]} {
            incr held
        }
    }
}
if {!$flops} {
    lappend problems "no scan flops"
}
verdict scan $problems "($flops scan flops, $held not yet stitched)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Flops added by an ECO join the nearest chain, so each may lengthen the
# spread by one.
set target_chains 16
set length_spread 1
if {[info exists ::env(ECO_SCAN_FLOPS)]} {
    incr length_spread $::env(ECO_SCAN_FLOPS)
}

# Scan data pins and output ports that a net reaches through buffers and
# inverters, each with the parity of the inverters on the way
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

set problems {}
set lengths  {}
set on_chain [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is not connected"
        continue
    }
    set net    [$input getNet]
    set length 0
    set end    ""
    while {$length <= $flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind load inverted
        if {$inverted} {
            set end "an inversion after $length flops"
            break
        }
        if {$kind eq "port"} {
            set end $load
            break
        }
        if {[dict exists $on_chain [$load getName]]} {
            set end "[$load getName] a second time"
            break
        }
        dict set on_chain [$load getName] $chain
        incr length
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "[$load getName] with Q open"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain from scan_in\[$chain\] ends at $end"
    }
    lappend lengths $length
}
if {[dict size $on_chain] != $flops} {
    lappend problems "[expr {$flops - [dict size $on_chain]}] scan flops are on no chain"
}
set lengths [lsort -integer $lengths]
if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > $length_spread} {
    lappend problems "chain lengths from [lindex $lengths 0] to [lindex $lengths end]"
}
verdict chains $problems "([llength $lengths] chains of [lindex $lengths 0] to [lindex $lengths end] flops)"

# ----------------------------------------------------------------------------
# Routing layers and supply pins
# ----------------------------------------------------------------------------

# The router works on Metal2 to Metal5, and reaches cell pins on Metal1.
set tech [ord::get_db_tech]
set low  [[$tech findLayer $wire_bottom] getRoutingLevel]
set high [[$tech findLayer $signal_top] getRoutingLevel]

set problems {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                if {[$layer getName] eq "TopMetal2"} {
                    lappend problems "[$net getName] has a TopMetal2 shape"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            continue
        }
        set level [[$decoder getLayer] getRoutingLevel]
        if {$level < $low || $level > $high} {
            lappend problems "[$net getName] is routed on [[$decoder getLayer] getName]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend problems "$supply has no block pin"
    }
}
verdict layers $problems

if {$fails} {
    puts "FAIL floorplan check: $fails rule(s) failed"
    exit 1
}
puts "PASS floorplan check"
