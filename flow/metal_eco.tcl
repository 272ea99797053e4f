# ============================================================================
# metal_eco.tcl : WEST_STALL mapped onto spare cells of the routed 1.4 block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_START_DB)
read_libraries
set ::clock_tree_built 1
load_scenes
set started [clock seconds]

source $::env(PLATFORM_RC)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# New nets: driver, then loads. A port must meet a buffer first, so
# west_tvalid reaches the held-beat logic through the group's BUF_4. Two
# design pins move: the read data of STATUS bit 10 goes in ahead of
# rebuffer26246, and header bit 26 ahead of rebuffer27189.
set new_nets {
    west_beat_offered_n    {spare_75_nand2_a Y}   {{spare_75_nor2_a A}}
    west_beat_held         {spare_75_nor2_a Y}    {{spare_75_flop D}}
    west_stall_held_1      {spare_77_buf4 X}      {{spare_79_buf4 A}}
    west_stall_held_2      {spare_79_buf4 X}      {{spare_81_buf4 A}}
    west_stall_valid       {spare_75_buf4 X}      {{spare_75_nand2_a A}}
    west_stall_held_3      {spare_81_buf4 X}      {{spare_95_nand2_b A}}
    west_stall_write_data  {spare_109_buf4 X}     {{spare_95_nand2_a B}}
    west_stall_frame_n     {spare_95_nand2_b Y}   {{spare_95_nor2_a A}}
    west_stall_set         {spare_95_nor2_a Y}    {{spare_95_aoi21 B1}}
    west_stall_clear_n     {spare_95_nand2_a Y}   {{spare_95_aoi21 A2}}
    west_stall_hold_n      {spare_95_aoi21 Y}     {{spare_95_nor2_b A}}
    west_stall_next        {spare_95_nor2_b Y}    {{spare_95_flop D}}
    west_stall_read_data   {spare_82_mux2 X}      {{rebuffer26246 A}}
    west_stall_flag_1      {spare_83_buf4 X}      {{spare_71_mux2 A1}}
    west_stall_header_next {spare_71_mux2 X}      {{spare_71_flop D}}
    header_bit_26_n        {spare_71_aoi21 Y}     {{spare_71_inv_a A}}
    header_bit_26          {spare_71_inv_a Y}     {{rebuffer27189 A}}
}

# Existing nets and the spare inputs that they gain
set taps {
    west_tvalid                      {{spare_75_buf4 A}}
    _011966_                         {{spare_75_nand2_a B}}
    net15484                         {{spare_75_nor2_a B}}
    west_stall_held                  {{spare_77_buf4 A}}
    net15538                         {{spare_95_nand2_b B}}
    net15535                         {{spare_95_nor2_a B}}
    _011972_                         {{spare_95_nand2_a A}}
    {u_packet.config_memory_write_data\[10\]} {{spare_109_buf4 A}}
    net62810                         {{spare_95_nor2_b B}}
    u_packet.register_file.west_stall {{spare_95_aoi21 A1} {spare_82_mux2 A1} {spare_83_buf4 A}}
    _056957_                         {{spare_82_mux2 A0}}
    _026637_                         {{spare_82_mux2 S}}
    u_controller.result_request      {{spare_71_mux2 S}}
    {u_output.header_status\[10\]}  {{spare_71_mux2 A0} {spare_71_aoi21 A1}}
    net26066                         {{spare_71_aoi21 A2}}
    _052886_                         {{spare_71_aoi21 B1}}
}

# A tapped net with wire on Metal4 or above keeps that wire, and the router
# adds a branch to it. It cleans the patches of such a net too, so a net
# with patches above Metal3 is held whole instead, and its branch routed
# from the old pin named here.
set branch_anchors {
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Every spare and net is found by name, and a missing one stops the script.
proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $inst_name/$pin"
    }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    return $net
}

# Spare gates are dont_touch, which the database enforces on connections.
# The cells themselves stay where and what they are.
set touched {}
set moved_pins {}
set renamed_nets {}
proc join_pin {inst_name pin net} {
    set iterm [find_iterm $inst_name $pin]
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} {
            error "metal_eco: $inst_name/$pin is already on [$net getName]"
        }
        $old setDoNotTouch 0
        lappend ::touched [$old getName]
        lappend ::moved_pins [list $inst_name $pin [$old getName] [$net getName]]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    lappend ::touched [$net getName]
}

# The three spare flops hold the registers W, F and H of the RTL. Their
# output nets take the RTL's register names, which sign-off pairs registers
# by; the cells keep their own names.
set register_nets {
    spare_75_flop_q west_stall_held
    spare_95_flop_q u_packet.register_file.west_stall
    spare_71_flop_q {u_output.header_status\[10\]}
}
foreach {old name} $register_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: net $name exists already"
    }
    set net [find_net $old]
    $net setDoNotTouch 0
    $net rename $name
    lappend touched $name
    lappend renamed_nets $old $name
}

foreach {name driver loads} $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    join_pin {*}$driver $net
    foreach load $loads {
        join_pin {*}$load $net
    }
}

foreach {name loads} $taps {
    set net [find_net $name]
    $net setDoNotTouch 0
    foreach load $loads {
        join_pin {*}$load $net
    }
}
set touched [lsort -unique $touched]

# ----------------------------------------------------------------------------
# Nets touched, before routing
# ----------------------------------------------------------------------------

# Loads and slews from placement estimates, since the new nets have no wire
# yet. The kit's fanout limit of 8 binds every net.
estimate_parasitics -placement
set table [open $reports_dir/6_1_eco_nets.txt w]
puts $table [format "%-32s %6s %9s %9s %s" net fanout load_ff slew_ns driver]
set fanout_misses 0
foreach name $touched {
    set net [find_net $name]
    set fanout 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        } elseif {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$fanout > 8} {
        incr fanout_misses
    }
    set sta_net [get_nets -quiet $name]
    set load 0.0
    set slew 0.0
    if {$sta_net ne "" && $driver ne ""} {
        set load [expr {[$sta_net capacitance [sta::cmd_corner] max] * 1e15}]
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $slew} {
                set slew $pin_slew
            }
        }
    }
    puts $table [format "%-32s %6d %9.2f %9.3f %s" $name $fanout $load $slew $driver]
}
close $table

# The route step reads every touched net with its pins and their shapes, and
# the pins that moved away.
set pins_file [open $flow_dir/6_1_eco_pins.txt w]
foreach name $touched {
    set net [find_net $name]
    puts $pins_file "net $name"
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        puts $pins_file [format "pin %s %s %d %d %d %d" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach move $moved_pins {
    puts $pins_file "moved [join $move]"
}
foreach {name driver loads} $new_nets {
    puts $pins_file "new $name"
}
foreach {name anchor} $branch_anchors {
    puts $pins_file "anchor $name [join $anchor]"
}
foreach {old name} $renamed_nets {
    puts $pins_file "renamed $old $name"
}
close $pins_file

puts "metal_eco: [llength $touched] nets touched, [llength $moved_pins] pins moved, $fanout_misses over the fanout limit"
if {$fanout_misses} {
    error "metal_eco: a touched net is over the fanout limit"
}

write_db $flow_dir/6_1_eco.odb
write_def $flow_dir/6_1_eco.def
