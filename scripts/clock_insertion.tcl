# ============================================================================
# clock_insertion.tcl : clock arrival at every sink, slow corner
# ============================================================================

set def_file   $::env(DEF_FILE)
set spef_file  [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set limit_ns   $::env(INSERTION_LIMIT_NS)
set sinks_file $::env(SINKS_FILE)

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
    read_liberty $lib
}
read_def $def_file

set ::env(MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted ([file tail $spef_file])"
} else {
    source $::env(PLATFORM_RC)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walk from the clock port through buffers, inverters and clock gates. Every
# other load is a sink, and a load that is neither a register clock pin, a
# gate clock pin nor a macro clock pin is reported, since it would escape
# the figure.
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

set sinks        {}
set unclassified {}
set tree_cells   0
set pending      [get_nets -of_objects [get_ports clk]]
set visited      [dict create]

while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name    [get_full_name $net]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell     [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        set pin_name [get_full_name $pin]
        if {[get_property $cell is_clock_gate]} {
            if {![get_property $pin is_clock]} {
                lappend unclassified $pin_name
                continue
            }
            lappend sinks [list gate $pin]
            lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            incr tree_cells
            lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend sinks [list macro $pin]
        } elseif {[dict exists $register_clock_pins $pin_name]} {
            lappend sinks [list flop $pin]
        } else {
            lappend unclassified $pin_name
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The late arrival of the rising clock edge, derates included. A sink behind
# an odd number of inverters sees it as a falling transition.
proc late_rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set late ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            foreach value [list $rise_late $fall_late] {
                if {[string is double -strict $value] && ($late eq "" || $value > $late)} {
                    set late $value
                }
            }
        }
    }
    return $late
}

set report [open $sinks_file w]
puts $report [format "%-6s %10s  %s" class arrival_ns pin]
set count    [dict create flop 0 gate 0 macro 0]
set maximum  [dict create flop 0.0 gate 0.0 macro 0.0]
set minimum  [dict create]
set missing  0
set worst    ""
set worst_ns -1.0
foreach sink $sinks {
    lassign $sink class pin
    set arrival [late_rise_arrival $pin]
    if {$arrival eq ""} {
        incr missing
        puts $report [format "%-6s %10s  %s" $class none [get_full_name $pin]]
        continue
    }
    puts $report [format "%-6s %10.4f  %s" $class $arrival [get_full_name $pin]]
    dict incr count $class
    if {$arrival > [dict get $maximum $class]} {
        dict set maximum $class $arrival
    }
    if {![dict exists $minimum $class] || $arrival < [dict get $minimum $class]} {
        dict set minimum $class $arrival
    }
    if {$arrival > $worst_ns} {
        set worst_ns $arrival
        set worst    [get_full_name $pin]
    }
}
close $report

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "INSERTION database   [file tail $def_file]"
puts "INSERTION parasitics $parasitics"
puts "INSERTION tree_cells $tree_cells"
foreach class {flop gate macro} {
    set low [expr {[dict exists $minimum $class] ? [dict get $minimum $class] : 0.0}]
    puts [format "INSERTION class %-5s sinks %6d min_ns %8.4f max_ns %8.4f" \
              $class [dict get $count $class] $low [dict get $maximum $class]]
}
foreach pin [lrange $unclassified 0 9] {
    puts "INSERTION unclassified load $pin"
}
set total [expr {[dict get $count flop] + [dict get $count gate] + [dict get $count macro]}]
puts [format "FIGURE clock_insertion_ns %.4f" $worst_ns]
puts "FIGURE clock_insertion_sinks $total"
puts "INSERTION worst sink $worst"

set reasons {}
if {$tree_cells == 0} {
    lappend reasons "the clock tree is not built (no buffer or inverter on the clock network)"
}
if {[llength $unclassified]} {
    lappend reasons "[llength $unclassified] clock loads are not sinks of a known kind"
}
if {$missing} {
    lappend reasons "$missing sinks have no clock arrival"
}
if {[dict get $count flop] == 0 || [dict get $count macro] == 0} {
    lappend reasons "no flop or no macro sink was found"
}
if {$worst_ns > $limit_ns} {
    lappend reasons [format "insertion %.4f ns above the limit of %.2f ns" $worst_ns $limit_ns]
}
if {[llength $reasons]} {
    foreach reason $reasons {
        puts "FAIL clock_insertion_ns: $reason"
    }
    exit 1
}
puts [format "PASS clock_insertion_ns %.4f <= %.2f over %d sinks" $worst_ns $limit_ns $total]
