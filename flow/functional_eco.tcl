# ============================================================================
# functional_eco.tcl : release 1.1 cones patched into the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The start database belongs to the 1.0 flow and is only read.
read_db $::env(ECO_START_DB)
read_libraries
set ::clock_tree_built 1
load_scenes
set started [clock seconds]

source $::env(PLATFORM_RC)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set twins [dict create {*}$scan_twins]

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Wire length and shape count tell whether the router changed a net.
proc wire_signature {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}
}

proc is_fill {inst} {
    string match sg13g2_fill* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every start cell is kept with its master and place, so that the end can
# count what was added, removed, moved or resized.
set start_cells [dict create]
set fill_cells_start {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend fill_cells_start [list [$inst getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets  [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [$net isDoNotTouch]
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [wire_signature $net]
    }
}

proc moved_cells {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name]} {
            lassign [dict get $::start_cells $name] master x y orient
            if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                lappend moved $name
            }
        }
    }
    return $moved
}

# The global routes follow every edit from here on.
global_route -start_incremental

# Nets whose pins change are routed again; names are kept, since some of
# these nets are removed on the way.
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc attach {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# Lines of the cone list: register, sibling, leaf, cell, output, input.
set list_file [open $::env(ECO_CONES)]
set new_registers     {}
set changed_registers {}
set siblings          [dict create]
set leaves            [dict create]
set cone_cells        {}
set register_outputs  {}
set register_inputs   {}
foreach line [split [read $list_file] \n] {
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        register {
            lassign $line kind state name master
            if {$state eq "new"} {
                lappend new_registers [list $name $master]
            } else {
                lappend changed_registers $name
            }
        }
        sibling { dict lappend siblings [lindex $line 1] [lindex $line 2] }
        leaf    { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        cell    { lappend cone_cells [lrange $line 1 end] }
        output  { lappend register_outputs [lrange $line 1 end] }
        input   { lappend register_inputs [lrange $line 1 end] }
        default { error "functional_eco: unparsed line '$line'" }
    }
}
close $list_file

# ----------------------------------------------------------------------------
# New registers and cones
# ----------------------------------------------------------------------------

# New registers are scan flops from the start, of the same family as the
# 1.0 swap, under their synthesized names.
set added_cells {}
set new_flops   {}
foreach register $new_registers {
    lassign $register name master
    if {![dict exists $twins $master]} {
        error "functional_eco: $master of $name has no scan twin"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "functional_eco: $name is in the start database"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [escaped $name]]
    lappend added_cells $inst
    lappend new_flops $inst
}

# Each net of the list maps to a net of the database: a leaf to the net
# that the same register, port or macro pin drives, a register output to a
# net of the same name, and any other net to a new net.
set net_map [dict create]
foreach output $register_outputs {
    lassign $output name pin net_name
    set net [odb::dbNet_create $block [escaped $net_name]]
    [[$block findInst $name] findITerm $pin] connect $net
    touch $net
    dict set net_map $net_name $net
}

set constants {}
dict for {net_name leaf} $leaves {
    switch -- [lindex $leaf 0] {
        register - macro {
            lassign $leaf kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "functional_eco: leaf $name/$pin is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "functional_eco: leaf $name/$pin drives no net"
            }
            dict set net_map $net_name $net
        }
        port {
            set bterm [$block findBTerm [lindex $leaf 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "functional_eco: no port net for [lindex $leaf 1]"
            }
            dict set net_map $net_name [$bterm getNet]
        }
        constant {
            lappend constants $net_name
        }
    }
}

set tie_count 0
proc tie_net {value} {
    set master [$::db findMaster [lindex [split [lindex $::tie_ports [expr {$value ? 0 : 1}]] /] 0]]
    set pin    [lindex [split [lindex $::tie_ports [expr {$value ? 0 : 1}]] /] 1]
    set inst   [odb::dbInst_create $::block $master "eco_tie_$::tie_count"]
    set net    [odb::dbNet_create $::block "eco_tie_net_$::tie_count"]
    [$inst findITerm $pin] connect $net
    incr ::tie_count
    lappend ::added_cells $inst
    return $net
}

# One tie cell for each pin held constant, placed beside it later
proc map_net {net_name} {
    if {$net_name in $::constants} {
        return [tie_net [lindex [dict get $::leaves $net_name] 1]]
    }
    if {![dict exists $::net_map $net_name]} {
        set name [escaped $net_name]
        dict set ::net_map $net_name [odb::dbNet_create $::block \
            "eco_net[expr {[string match _* $name] ? "" : "_"}]$name"]
    }
    dict get $::net_map $net_name
}

foreach cell $cone_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] \
        "eco_cell[expr {[string match _* $name] ? "" : "_"}][escaped $name]"]
    if {$inst eq "NULL"} {
        error "functional_eco: cannot create $name of $master"
    }
    lappend added_cells $inst
    foreach pin $pins {
        lassign $pin pin_name net_name
        attach [$inst findITerm $pin_name] [map_net $net_name]
    }
}

# Register inputs last: the new registers' inputs, and the changed
# registers' data pins, whose old nets are swept below.
set released {}
foreach input $register_inputs {
    lassign $input name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend released [[$iterm getNet] getName]
    }
    attach $iterm [map_net $net_name]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A start cell whose outputs no longer reach a pin is removed, and the nets
# at its inputs are looked at in turn.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set queue $released
while {[llength $queue]} {
    set net  [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        touch $pin_net
        if {[$iterm isInputSignal]} {
            lappend inputs [$pin_net getName]
        }
    }
    lappend removed_cells [$driver getName]
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend removed_cells [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $output
    }
    lappend queue {*}$inputs
}
puts "functional_eco: [llength $added_cells] cells added, [llength $removed_cells] removed"
set removed_file [open $reports_dir/6_final_removed.txt w]
puts $removed_file [join [lmap name $removed_cells {string map {\\ {}} $name}] \n]
close $removed_file

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill leaves the rows while the new cells find their sites, and every
# start cell is held in place.
set fill_instances {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend fill_instances $inst
    }
}
foreach inst $fill_instances {
    odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
    }
}

# Each new cell starts at the mean of the pins it connects to: the driver
# of each input net and the loads of each output net. New cells pull on
# each other, and start cells and ports anchor the whole.
set movable [dict create]
foreach inst $added_cells {
    dict set movable [$inst getName] $inst
}

proc neighbours {inst} {
    set fixed  {}
    set linked {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
                continue
            }
            if {[$iterm isOutputSignal] && ![$other isInputSignal]} {
                continue
            }
            set name [[$other getInst] getName]
            if {[dict exists $::movable $name]} {
                lappend linked $name
            } else {
                lappend fixed [center [$other getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    list $fixed $linked
}

# Leaves of the clock that a new flop's synthesized siblings use, with the
# places of those siblings, for the leaves with room under the leaf size
proc clock_leaves {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $::siblings $name]} {
        error "functional_eco: $name has no sibling register"
    }
    set leaves [dict create]
    foreach sibling [dict get $::siblings $name] {
        set other [$::block findInst $sibling]
        if {$other eq "NULL"} {
            continue
        }
        set net [[$other findITerm CLK] getNet]
        if {[llength [$net getITerms]] - 1 < $::clock_leaf_size} {
            dict lappend leaves [$net getName] [center $other]
        }
    }
    return $leaves
}

proc nearest_leaf {inst here} {
    set best {}
    set best_distance inf
    dict for {net_name places} [clock_leaves $inst] {
        foreach place $places {
            if {[distance $place $here] < $best_distance} {
                set best_distance [distance $place $here]
                set best [list $net_name $places $best_distance]
            }
        }
    }
    if {$best eq ""} {
        error "functional_eco: no clock leaf with room for [$inst getName]"
    }
    return $best
}

proc spread {place links rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        dict for {name pair} $links {
            lassign $pair fixed linked
            set points [concat $fixed [lmap other $linked {dict get $place $other}]]
            if {![llength $points]} {
                dict set next $name [dict get $place $name]
                continue
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set place $next
    }
    return $place
}

set core [$block getCoreArea]
set place [dict create]
set links [dict create]
dict for {name inst} $movable {
    dict set links $name [neighbours $inst]
    dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set place [spread $place $links 200]

# A new flop is drawn as well towards the siblings on its nearest clock
# leaf, so that the leaf wire stays short.
foreach inst $new_flops {
    lassign [nearest_leaf $inst [dict get $place [$inst getName]]] net_name places
    set x 0.0
    set y 0.0
    foreach point $places {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set pair [dict get $links [$inst getName]]
    lset pair 0 [concat [lindex $pair 0] [list [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]]]
    dict set links [$inst getName] $pair
}
set place [spread $place $links 200]
dict for {name inst} $movable {
    lassign [dict get $place $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
if {[llength [moved_cells]]} {
    error "functional_eco: placement moved [llength [moved_cells]] start cells"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new flop goes between the two neighbouring flops of a chain where it
# lengthens the chain least. It takes over the later flop's scan input, and
# that flop shifts from the new one.
set chains {}
set chain_file [open $::env(ECO_START_CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {[llength $line] >= 3} {
        lappend chains [lrange $line 2 end]
    }
}
close $chain_file

set scan_enable_limit $clock_leaf_size
foreach inst $new_flops {
    set here [center $inst]
    set best {}
    set best_cost inf
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set names [lindex $chains $chain]
        for {set index 1} {$index < [llength $names]} {incr index} {
            set before [center [$block findInst [lindex $names [expr {$index - 1}]]]]
            set after  [center [$block findInst [lindex $names $index]]]
            set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $chain $index]
            }
        }
    }
    lassign $best chain index
    set later    [$block findInst [lindex $chains $chain $index]]
    set shift_in [[$later findITerm SCD] getNet]
    attach [$inst findITerm SCD] $shift_in
    attach [$later findITerm SCD] [[$inst findITerm Q] getNet]
    lset chains $chain [linsert [lindex $chains $chain] $index [string map {\\ {}} [$inst getName]]]
    puts "functional_eco: [$inst getName] on chain $chain before [$later getName]"

    # Scan enable from the nearest start flop whose enable net has room
    set best NULL
    set best_distance inf
    foreach name [lindex $chains $chain] {
        set other [$block findInst $name]
        if {![dict exists $start_cells [$other getName]]} {
            continue
        }
        set net [[$other findITerm SCE] getNet]
        if {[llength [$net getITerms]] - 1 >= $scan_enable_limit} {
            continue
        }
        set gap [distance [center $other] $here]
        if {$gap < $best_distance} {
            set best_distance $gap
            set best $net
        }
    }
    if {$best eq "NULL"} {
        error "functional_eco: no scan enable net with room near [$inst getName]"
    }
    attach [$inst findITerm SCE] $best
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# A new flop joins the nearest leaf of the clock that its synthesized
# siblings use. No cell of the tree is added, removed or moved.
set clock_joins {}
foreach inst $new_flops {
    lassign [nearest_leaf $inst [center $inst]] net_name places gap
    attach [$inst findITerm CLK] [$block findNet $net_name]
    lappend clock_joins [list [string map {\\ {}} [$inst getName]] $net_name [expr {$gap / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Timing repair of the new logic
# ----------------------------------------------------------------------------

# Only new logic may change: every start instance is held, and so is every
# start net but the signal nets that took new loads, which repair_design may
# buffer where the added loads break a slew or fanout limit.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" || ![dict exists $touched $name]} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_last_gasp
detailed_placement
global_route -end_incremental

foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_fill $inst] && $inst ni $added_cells} {
        lappend added_cells $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# Antennas, fill and detailed route
# ----------------------------------------------------------------------------

# Start cells go back to their own placement status and flags.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master x y orient status touch_flag
        $inst setPlacementStatus $status
        $inst setDoNotTouch $touch_flag
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : 0}]
}

# Start fill goes back wherever no new cell stands, under its own name, and
# the rest of the gaps are filled anew.
set new_boxes [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach fill $fill_cells_start {
    lassign $fill name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clash 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect

check_placement -verbose

# The wires of every touched net are taken up and routed again.
set rerouted 0
dict for {net_name unused} $touched {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$net ne "NULL"} {
        incr rerouted
    }
}

detailed_route -output_drc $reports_dir/6_final_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

# The router cures most antenna faults itself; what is left gets diodes,
# and their nets are routed again.
set antenna_before [check_antennas -report_file $reports_dir/6_final_antenna_before.rpt]
set diodes 0
if {$antenna_before} {
    set diodes [llength [repair_antennas $antenna_cell -ratio_margin $antenna_margin]]
    check_placement -verbose
    detailed_route -output_drc $reports_dir/6_final_drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Change counts
# ----------------------------------------------------------------------------

set count_added   0
set count_removed 0
set count_moved   0
set count_resized 0
set fill_now      0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
        incr fill_now
        continue
    }
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr count_added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr count_moved
        puts "functional_eco: moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr count_resized
    }
}
dict for {name unused} $start_cells {
    if {![dict exists $present $name]} {
        incr count_removed
    }
}

# Start nets whose wires differ at the end, removed nets aside
set count_rewired 0
dict for {name signature} $start_wires {
    set net [$block findNet $name]
    if {$net ne "NULL" && [wire_signature $net] ne $signature} {
        incr count_rewired
    }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

set routing [check_routing 6_final $reports_dir/6_final_drc.rpt]
save_stage 6_final
write_verilog $flow_dir/6_final.v

# Chain list in the start file's format, with the new flops in place
set chain_file [open $flow_dir/scan_chains.txt w]
set chain_report [open $reports_dir/6_final_scan_chains.txt w]
puts $chain_report [format "%-6s %8s" chain flops]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set names [lindex $chains $chain]
    puts $chain_file "$chain [llength $names] [join $names { }]"
    puts $chain_report [format "%-6d %8d" $chain [llength $names]]
}
close $chain_file
close $chain_report

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
set stage_name 6_final
source [file join [file dirname [info script]] clock_report.tcl]
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 3 > $reports_dir/6_final_paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast func_slow shift_slow} -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $reports_dir/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/6_final_electrical.txt

# Paths through the new registers and the changed ones
set eco_pins {}
foreach inst $new_flops {
    lappend eco_pins [get_pins [$inst getName]/D]
}
foreach name $changed_registers {
    lappend eco_pins [get_pins [escaped $name]/D]
}
report_checks -path_delay max -to $eco_pins -scenes {func_slow shift_slow} -endpoint_path_count 1 \
    -group_path_count [llength $eco_pins] -fields {slew cap fanout} -digits 3 > $reports_dir/6_final_eco_paths.txt
report_checks -path_delay min -to $eco_pins -scenes {func_fast shift_fast} -endpoint_path_count 1 \
    -group_path_count [llength $eco_pins] -digits 3 >> $reports_dir/6_final_eco_paths.txt

set clock_file [open $reports_dir/6_final_clock_joins.txt w]
puts $clock_file [format "%-48s %-36s %10s" register leaf distance_um]
foreach join $clock_joins {
    puts $clock_file [format "%-48s %-36s %10.1f" {*}$join]
}
close $clock_file

report_stage 6_final $started
set summary [open $reports_dir/6_final_summary.txt a]
puts $summary [format "%-20s %d" new_registers [llength $new_registers]]
puts $summary [format "%-20s %d" changed_registers [llength $changed_registers]]
puts $summary [format "%-20s %d" cells_added $count_added]
puts $summary [format "%-20s %d" cells_removed $count_removed]
puts $summary [format "%-20s %d" cells_moved $count_moved]
puts $summary [format "%-20s %d" cells_resized $count_resized]
puts $summary [format "%-20s %d" fill_start [llength $fill_cells_start]]
puts $summary [format "%-20s %d" fill_restored $restored]
puts $summary [format "%-20s %d" fill_end $fill_now]
puts $summary [format "%-20s %d" nets_touched $rerouted]
puts $summary [format "%-20s %d" nets_rerouted $count_rewired]
puts $summary [format "%-20s %d" antennas_before_repair $antenna_before]
puts $summary [format "%-20s %d" diodes $diodes]
dict for {name value} $routing {
    puts $summary [format "%-20s %d" $name $value]
}
close $summary

if {$count_moved} {
    error "functional_eco: $count_moved start cells moved"
}
