# ============================================================================
# scan_chains.tcl : scan chain stitching by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
# The placed stage before the chains: global placement, or the spare cell
# insertion after it (release 1.4)
load_stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "3_1_place_global"}]
set started [clock seconds]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
if {$total < $scan_chain_count} {
    error "scan_chains: $total scan flops for $scan_chain_count chains"
}

# The core is cut into bands of equal flop count from south to north, one a
# chain. A band is cut again into an even number of stripes, which the chain
# runs along from east to west and back in turn, so that both of its ends lie
# on the east side, nearer the scan pins. The chains run east and west
# because over the macros only horizontal Metal5 is free for signals.
set flops  [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first   [expr {$chain * $total / $scan_chain_count}]
    set last    [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set band    [lrange $flops $first $last]
    set height  [expr {([lindex $band end 2] - [lindex $band 0 2]) / double($dbu)}]
    set stripes [expr {2 * max(1, round($height / (2 * $scan_stripe_height)))}]
    set order   {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set from [expr {$stripe * [llength $band] / $stripes}]
        set to   [expr {($stripe + 1) * [llength $band] / $stripes - 1}]
        set part [lrange $band $from $to]
        if {$stripe % 2} {
            set part [lsort -integer -index 1 $part]
        } else {
            set part [lsort -integer -decreasing -index 1 $part]
        }
        lappend order {*}[lmap flop $part {lindex $flop 0}]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_chains: no port $name"
    }
    $bterm getNet
}

proc pin_place {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set buffer_master [$db findMaster $port_buffer_cell]
set core          [$block getCoreArea]
set wire_length   {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set input  "$scan_input_port\[$chain\]"
    set output "$scan_output_port\[$chain\]"

    # Input buffer at the pin, since the chain head may lie far away
    set input_net [port_net $input]
    set buffer    [odb::dbInst_create $block $buffer_master "scan_input_buffer_$chain"]
    set chain_net [odb::dbNet_create $block "scan_chain_${chain}_head"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $chain_net
    lassign [pin_place $input] x y
    $buffer setLocation $x [expr {max($y, [$core yMin])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    # Each flop shifts in the output of the one before it.
    set previous $chain_net
    set length   0
    set last     [list $x $y]
    foreach inst [lindex $chains $chain] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        set box  [$inst getBBox]
        set here [list [$box xMin] [$box yMin]]
        incr length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last $here
    }

    # The chain's last flop takes over the output port from its tie cell,
    # through the port buffer where there is one.
    set output_net [port_net $output]
    set driver     NULL
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sg13g2_buf_* $driver_master]} {
        reconnect [[$driver getInst] findITerm A] $previous
    } else {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        set bterm [$block findBTerm $output]
        $bterm disconnect
        $bterm connect $previous
    }
    lassign [pin_place $output] x y
    incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    lappend wire_length [expr {$length / $dbu}]
}

# ----------------------------------------------------------------------------
# Checks and chain list
# ----------------------------------------------------------------------------

set held 0
foreach flop $flops {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
        incr held
    }
}
if {$held} {
    error "scan_chains: $held flops still shift in their own output"
}

# One line a chain: its number, its length, then its flops from scan_in to
# scan_out, by their flat netlist names without the database's escapes.
set chain_file [open $flow_dir/scan_chains.txt w]
set report     [open $reports_dir/3_2_scan_chains.txt w]
puts $report [format "%-6s %8s %12s" chain flops wire_um]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set names [lmap inst [lindex $chains $chain] {string map {\\ {}} [$inst getName]}]
    puts $chain_file "$chain [llength $names] [join $names { }]"
    puts $report [format "%-6d %8d %12.0f" $chain [llength $names] [lindex $wire_length $chain]]
}
close $chain_file
close $report

save_stage 3_2_scan_chains
