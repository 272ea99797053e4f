# ============================================================================
# power_instances.tcl : power of one window, cell by cell
# ============================================================================

source [file join [file dirname [info script]] window_power.tcl]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Groups follow report_power: macros, then cells whose every output is in the
# clock network, then registers, then the rest.
proc power_group {inst outputs} {
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        return macro
    }
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {[get_property $pin clocks] eq ""} {
            set clock 0
        }
    }
    if {$clock} {
        return clock
    }
    if {[get_property $inst is_sequential]} {
        return register
    }
    return combinational
}

# An open pin (a spare gate's output) gives no net, which the layout tool
# returns as NULL.
proc net_names {pins} {
    set names {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        lappend names [expr {$net in {"" NULL} ? "-" : [get_full_name $net]}]
    }
    return [join $names ,]
}

# Transitions per cycle of clk, the highest of the pins given
proc toggle_rate {pins period} {
    set rate 0.0
    foreach pin $pins {
        set density [lindex [get_property $pin activity] 0]
        set rate [expr {max($rate, $density * $period)}]
    }
    return $rate
}

set scene  [lindex [sta::scenes] 0]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]

set channel [open $::env(INSTANCE_FILE) w]
puts $channel [join {instance master group clock_gate internal_w switching_w leakage_w total_w output_toggle clock_toggle outputs inputs} \t]
foreach inst [get_cells *] {
    set cell    [get_property $inst liberty_cell]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set inputs  [get_pins -of_objects $inst -filter "direction == input"]
    if {$cell eq "" || [llength $outputs] + [llength $inputs] == 0} {
        continue
    }
    set clocks  {}
    foreach pin $inputs {
        if {[get_property $pin clocks] ne ""} {
            lappend clocks $pin
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $channel [join [list [get_full_name $inst] [get_property $cell name] [power_group $inst $outputs] \
        [get_property $inst is_clock_gate] $internal $switching $leakage $total \
        [format %.4f [toggle_rate $outputs $period]] [format %.4f [toggle_rate $clocks $period]] \
        [net_names $outputs] [net_names $inputs]] \t]
}

# Output ports close the fan-in cones of the logic that drives them.
foreach port [all_outputs] {
    puts $channel [join [list [get_full_name $port] port port 0 0 0 0 0 0 0 - [net_names [list $port]]] \t]
}
close $channel
puts "POWER instances written to $::env(INSTANCE_FILE)"
