# ============================================================================
# spares.tcl : spare cell groups on a grid over the standard-cell area
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_place_global
set started [clock seconds]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Grid pitch in um, from the reach of a new Metal2/Metal3 net at 160 MHz
set spare_pitch   150.0
set spare_spacing 0.85

# One group, in two rows: kind, master, and the lower row (0) or the upper
# row (1). Gate inputs are tied low through the group's tie cells, at most
# spare_tie_loads pins to a tie cell; the flop has its own two.
set spare_mix {
    flop    sg13g2_sdfrbpq_1 0
    buf4    sg13g2_buf_4     0
    buf2    sg13g2_buf_2     0
    mux2    sg13g2_mux2_1    0
    xor2    sg13g2_xor2_1    0
    inv_a   sg13g2_inv_1     1
    inv_b   sg13g2_inv_2     1
    nand2_a sg13g2_nand2_1   1
    nand2_b sg13g2_nand2_1   1
    nor2_a  sg13g2_nor2_1    1
    nor2_b  sg13g2_nor2_1    1
    aoi21   sg13g2_a21oi_1   1
    oai21   sg13g2_o21ai_1   1
    diode_a sg13g2_antennanp 1
    diode_b sg13g2_antennanp 1
}
set spare_tie_loads 7
set tie_low_master  sg13g2_tielo
set tie_high_master sg13g2_tiehi

# A group within this distance of a register on the running clock takes the
# running clock; any other takes the unit clock of its nearest registers in
# a unit.
set running_reach   75.0
set clock_vote_size 16

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# ----------------------------------------------------------------------------
# Rows, blockages and group size
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set site     [[lindex [$block getRows] 0] getSite]
set site_w   [$site getWidth]
set row_h    [$site getHeight]

# Row segments by their lower edge: {x0 x1 orientation}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Hard placement blockages; the partial ones over the channels admit cells.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Width of each of the two rows of a group, in sites
set widths {0 0}
set low_pins 0
foreach {kind master_name level} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lset widths $level [expr {[lindex $widths $level] + [$master getWidth]}]
    if {$kind ne "flop"} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr low_pins
            }
        }
    }
}
set tie_count [expr {($low_pins + $spare_tie_loads - 1) / $spare_tie_loads}]
set tie_width [[$db findMaster $tie_low_master] getWidth]
set high_width [[$db findMaster $tie_high_master] getWidth]
lset widths 0 [expr {[lindex $widths 0] + $tie_width + $high_width}]
lset widths 1 [expr {[lindex $widths 1] + $tie_count * $tie_width}]
set group_w [expr {max([lindex $widths 0], [lindex $widths 1])}]
set group_w [expr {(($group_w + $site_w - 1) / $site_w) * $site_w}]

# The row segment at lower edge y that covers x0 to x1, or an empty list
proc covering_row {y x0 x1} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach segment [dict get $::rows $y] {
        lassign $segment sx0 sx1 orient
        if {$sx0 <= $x0 && $x1 <= $sx1} {
            return $segment
        }
    }
    return {}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A group at lower left (x, y) is legal where both rows cover it, it meets
# no hard blockage and no other group, and it stands at least spacing grid
# steps from every other group in x or in y, so that two points over the
# macros of the grid column do not crowd into one channel.
proc legal_group {x y spacing} {
    set x1 [expr {$x + $::group_w}]
    set y1 [expr {$y + 2 * $::row_h}]
    if {![llength [covering_row $y $x $x1]] || ![llength [covering_row [expr {$y + $::row_h}] $x $x1]]} {
        return 0
    }
    set box [list $x $y $x1 $y1]
    foreach blockage $::hard {
        if {[overlaps $box $blockage]} {
            return 0
        }
    }
    foreach group $::groups {
        set other [dict get $group box]
        if {[overlaps $box $other]} {
            return 0
        }
        lassign $other ox0 oy0
        if {abs($ox0 - $x) < $spacing * $::step_x && abs($oy0 - $y) < $spacing * $::step_y} {
            return 0
        }
    }
    return 1
}

# The legal place nearest to a point, searched row by row outwards within
# reach_x and reach_y, as the lower left of a group centred there, or none
proc nearest_place {px py reach_x reach_y spacing} {
    set x0 [expr {[$::core xMin] + round(($px - $::group_w / 2.0 - [$::core xMin]) / $::site_w) * $::site_w}]
    set y0 [expr {[$::core yMin] + round(($py - $::row_h - [$::core yMin]) / $::row_h) * $::row_h}]
    set best {}
    set best_distance {}
    set max_rows  [expr {int($reach_y) / $::row_h}]
    set max_sites [expr {int($reach_x) / $::site_w}]
    for {set dr 0} {$dr <= $max_rows} {incr dr} {
        if {[llength $best] && $dr * $::row_h > $best_distance} {
            break
        }
        foreach sign_r [expr {$dr ? {-1 1} : {1}}] {
            set y [expr {$y0 + $sign_r * $dr * $::row_h}]
            for {set ds 0} {$ds <= $max_sites} {incr ds 4} {
                set distance [expr {abs($dr * $::row_h) + $ds * $::site_w}]
                if {[llength $best] && $distance >= $best_distance} {
                    break
                }
                set found 0
                foreach sign_s [expr {$ds ? {-1 1} : {1}}] {
                    set x [expr {$x0 + $sign_s * $ds * $::site_w}]
                    if {[legal_group $x $y $spacing]} {
                        set best [list $x $y]
                        set best_distance $distance
                        set found 1
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
        }
    }
    return $best
}

proc add_group {place point} {
    lassign $place x y
    lappend ::groups [dict create point $point \
        box [list $x $y [expr {$x + $::group_w}] [expr {$y + 2 * $::row_h}]]]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The core is cut into equal cells of at most the pitch; each cell's centre
# is a grid point. A point under a macro or a blockage takes the nearest
# legal place within half a step, or none.
set core_w  [expr {[$core xMax] - [$core xMin]}]
set core_hh [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil([um $core_w] / $spare_pitch))}]
set levels  [expr {int(ceil([um $core_hh] / $spare_pitch))}]
set step_x  [expr {double($core_w) / $columns}]
set step_y  [expr {double($core_hh) / $levels}]

set groups {}
set dropped {}
for {set j 0} {$j < $levels} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set px [expr {[$core xMin] + ($i + 0.5) * $step_x}]
        set py [expr {[$core yMin] + ($j + 0.5) * $step_y}]
        set place [nearest_place $px $py [expr {$step_x / 2}] [expr {$step_y / 2}] $spare_spacing]
        if {[llength $place]} {
            add_group $place [list $i $j]
        } else {
            lappend dropped [list $i $j [format %.1f [um $px]] [format %.1f [um $py]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Row points that the grid leaves beyond one pitch of every group, such as
# the narrow rows beside the gain memories, get a group at the nearest legal
# place, farthest point first. Points every reach_sample um, held within
# the pitch less that step.
set reach_sample [dbu 10.0]
set reach_limit  [expr {[dbu $spare_pitch] - $reach_sample}]

proc group_centres {} {
    lmap group $::groups {
        lassign [dict get $group box] x0 y0 x1 y1
        list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }
}

proc nearest_group_distance {x y centres} {
    set nearest Inf
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

set centres [group_centres]
set far {}
dict for {y segments} $rows {
    foreach segment $segments {
        lassign $segment x0 x1
        for {set x $x0} {$x <= $x1} {incr x $reach_sample} {
            set point [list $x $y [expr {$x + 1}] [expr {$y + $row_h}]]
            set blocked 0
            foreach blockage $hard {
                if {[overlaps $point $blockage]} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} {
                continue
            }
            set py [expr {$y + $row_h / 2}]
            set distance [nearest_group_distance $x $py $centres]
            if {$distance > $reach_limit} {
                lappend far [list $x $py $distance]
            }
        }
    }
}

set added 0
set unreached {}
while {[llength $far]} {
    lassign [lindex [lsort -real -decreasing -index 2 $far] 0] px py
    set place [nearest_place $px $py [dbu $spare_pitch] [dbu $spare_pitch] 0]
    if {[llength $place]} {
        add_group $place [list reach [format %.1f [um $px]] [format %.1f [um $py]]]
        incr added
    } else {
        lappend unreached [list [format %.1f [um $px]] [format %.1f [um $py]]]
    }
    set centres [group_centres]
    set remaining {}
    foreach point $far {
        lassign $point x y
        if {$x == $px && $y == $py} {
            continue
        }
        set distance [nearest_group_distance $x $y $centres]
        if {$distance > $reach_limit} {
            lappend remaining [list $x $y $distance]
        }
    }
    set far $remaining
}

# Groups are numbered by place, south to north, then west to east.
set groups [lsort -command {apply {{a b} {
    lassign [dict get $a box] ax ay
    lassign [dict get $b box] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $groups]

# ----------------------------------------------------------------------------
# Clocks by region
# ----------------------------------------------------------------------------

# Each register's unit clock: its clock net, traced back through the fine
# gates of synthesis to a coarse gate's output or to the running clock. Only
# registers on the running clock with no gate between run in idle; those
# behind a fine gate on it join no unit.
set clock_port_net [[$block findBTerm clk] getNet]

proc unit_clock {net} {
    set gated 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $::clock_gate_cell || [string match $::coarse_gate_cell [$inst getName]]} {
            break
        }
        set net [[$inst findITerm CLK] getNet]
        set gated 1
    }
    if {$depth == 8} {
        error "spares: clock of [$net getName] is not traced within 8 gates"
    }
    if {$net ne $::clock_port_net} {
        return [list unit $net]
    }
    expr {$gated ? {fine {}} : [list running $net]}
}

set registers {}
set traced [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $traced $name]} {
        dict set traced $name [unit_clock $net]
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                            {*}[dict get $traced $name]]
}

# The running clock near a running register, else the unit clock of most
# of the nearest registers in a unit
proc group_clock {box} {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set near {}
    foreach register $::registers {
        lassign $register rx ry kind net
        lappend near [list [expr {hypot($rx - $cx, $ry - $cy)}] $kind $net]
    }
    set near [lsort -real -index 0 $near]
    foreach entry $near {
        lassign $entry distance kind net
        if {$distance > [dbu $::running_reach]} {
            break
        }
        if {$kind eq "running"} {
            return $net
        }
    }
    set votes [dict create]
    set counted 0
    foreach entry $near {
        lassign $entry distance kind net
        if {$kind ne "unit"} {
            continue
        }
        dict incr votes [$net getName]
        if {[incr counted] == $::clock_vote_size} {
            break
        }
    }
    set best ""
    set most 0
    foreach name [lsort [dict keys $votes]] {
        if {[dict get $votes $name] > $most} {
            set best $name
            set most [dict get $votes $name]
        }
    }
    $::block findNet $best
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "spares: no net $scan_enable_port"
}

# Net names differ from every instance name, since a netlist reader takes
# both as one name space.
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "spares: net $name exists"
    }
    odb::dbNet_create $::block $name
}

proc new_inst {name master_name x y orient} {
    if {[$::block findInst $name] ne "NULL"} {
        error "spares: instance $name exists"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set table [open $flow_dir/spares.txt w]
puts $table "# group x_um y_um clock cells"
set count [dict create]
set spare_area 0.0
set running 0
set number 0
foreach group $groups {
    lassign [dict get $group box] gx gy
    set prefix "spare_$number"
    set clock_net [group_clock [dict get $group box]]
    if {$clock_net eq $clock_port_net} {
        incr running
    }
    set next_x [list $gx $gx]
    set cells 0
    set low_pins {}
    set flop NULL
    set gates {}
    foreach {kind master_name level} $spare_mix {
        set y [expr {$gy + $level * $row_h}]
        set orient [expr {[lindex [covering_row $y $gx [expr {$gx + $group_w}]] 2] eq "FS" ? "MX" : "R0"}]
        set inst [new_inst ${prefix}_$kind $master_name [lindex $next_x $level] $y $orient]
        lset next_x $level [expr {[lindex $next_x $level] + [[$inst getMaster] getWidth]}]
        dict incr count [regsub {_[ab]$} $kind {}]
        incr cells
        if {$kind eq "flop"} {
            set flop $inst
            continue
        }
        lappend gates $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                lappend low_pins $iterm
            }
        }
    }

    # Gate inputs, at most spare_tie_loads a tie cell, in the upper row
    for {set t 0} {$t < $tie_count} {incr t} {
        set y [expr {$gy + $row_h}]
        set orient [expr {[lindex [covering_row $y $gx [expr {$gx + $group_w}]] 2] eq "FS" ? "MX" : "R0"}]
        set tie [new_inst ${prefix}_tielo_$t $tie_low_master [lindex $next_x 1] $y $orient]
        lset next_x 1 [expr {[lindex $next_x 1] + $tie_width}]
        set net [new_net ${prefix}_low_$t]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $low_pins [expr {$t * $spare_tie_loads}] [expr {($t + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        dict incr count tielo
        incr cells
    }

    # The flop: data tied low and reset tied high by ties of its own, scan
    # enable on the design's net, its own output as scan data until the
    # chains are stitched, and the clock of its region.
    set y $gy
    set orient [expr {[lindex [covering_row $y $gx [expr {$gx + $group_w}]] 2] eq "FS" ? "MX" : "R0"}]
    set tie [new_inst ${prefix}_tielo_flop $tie_low_master [lindex $next_x 0] $y $orient]
    lset next_x 0 [expr {[lindex $next_x 0] + $tie_width}]
    set net [new_net ${prefix}_flop_d]
    [$tie findITerm L_LO] connect $net
    [$flop findITerm D] connect $net
    set tie [new_inst ${prefix}_tiehi_flop $tie_high_master [lindex $next_x 0] $y $orient]
    set net [new_net ${prefix}_flop_reset]
    [$tie findITerm L_HI] connect $net
    [$flop findITerm RESET_B] connect $net
    dict incr count tielo
    dict incr count tiehi
    incr cells 2
    set q [new_net ${prefix}_flop_q]
    [$flop findITerm Q] connect $q
    [$flop findITerm SCD] connect $q
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net

    # Gates are kept from repair and removal; the flop stays free for the
    # tree builder.
    foreach inst $gates {
        $inst setDoNotTouch 1
    }

    puts $table [format "%-4d %9.2f %9.2f %s %d" $number [um $gx] [um $gy] [$clock_net getName] $cells]
    incr number
}
close $table

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + [um [$box dx]] * [um [$box dy]]}]
    }
}

# The flow's own tie repair ran before the spares existed. Run again, it
# gives the flop's loads (not dont_touch) ties of their own and leaves the
# gates' shared ties, which hold no more than spare_tie_loads pins each.
set ties_before 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr ties_before
    }
}
set cell_library [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
foreach port $tie_ports {
    repair_tie_fanout $cell_library/$port
}
set ties_after 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr ties_after
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/3_1_spares.txt w]
puts $report [format "%-22s %.1f um" pitch_limit $spare_pitch]
puts $report [format "%-22s %.1f x %.1f um" grid_step [um $step_x] [um $step_y]]
puts $report [format "%-22s %d x %d" grid_points $columns $levels]
puts $report [format "%-22s %d" groups [llength $groups]]
puts $report [format "%-22s %d" points_without_group [llength $dropped]]
puts $report [format "%-22s %d" groups_added_for_reach $added]
puts $report [format "%-22s %d" row_points_unreached [llength $unreached]]
puts $report [format "%-22s %.2f x %.2f um" group_size [um $group_w] [um [expr {2 * $row_h}]]]
puts $report [format "%-22s %d" groups_on_running_clock $running]
dict for {kind n} $count {
    puts $report [format "%-22s %d" cells_$kind $n]
}
set total 0
dict for {kind n} $count {
    incr total $n
}
puts $report [format "%-22s %d" cells $total]
puts $report [format "%-22s %.0f um2" spare_area $spare_area]
puts $report [format "%-22s %d to %d" tie_cells_repair $ties_before $ties_after]
foreach point $dropped {
    puts $report "no_group_at           $point"
}
foreach point $unreached {
    puts $report "unreached_row_point   $point"
}
close $report

report_stage 3_1_spares $started
save_stage 3_1_spares
