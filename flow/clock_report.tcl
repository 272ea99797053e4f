# ============================================================================
# clock_report.tcl : insertion delay, skew and port register arrivals
# ============================================================================

# Register clock arrival, midway between early and late, in one scene
proc clock_arrival {pin scene} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return [list $early $late]
    }
    return {}
}

set clock_file [open $reports_dir/${stage_name}_clock.txt w]

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

foreach scene {func_slow func_fast} {
    puts $clock_file "== $scene"
    with_output_to_variable latency [list report_clock_latency -scenes $scene -digits 3]
    with_output_to_variable skew [list report_clock_skew -scenes $scene -digits 3]
    puts $clock_file $latency
    puts $clock_file $skew
}

# ----------------------------------------------------------------------------
# Sinks by kind
# ----------------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match sg13g2_slgcp* [get_property $cell ref_name]]} {
        lappend register_pins $pin
    }
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [get_pins [$inst getName]/$macro_clock_pin]
    }
}

# Registers that the ports reach in one cycle, test ports aside
set port_registers [dict create]
set inputs [get_ports -filter "direction == input"]
foreach port $inputs {
    if {[get_name $port] in {clk scan_en} || [string match scan_in* [get_name $port]]} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# ----------------------------------------------------------------------------
# Arrivals against the mean
# ----------------------------------------------------------------------------

foreach scene {func_slow func_fast} {
    set total 0.0
    set count 0
    set latest 0.0
    set arrivals [dict create]
    foreach pin $register_pins {
        set times [clock_arrival $pin $scene]
        if {$times eq ""} {
            continue
        }
        lassign $times early late
        set middle [expr {($early + $late) / 2}]
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] $middle
        set total  [expr {$total + $middle}]
        set latest [expr {max($latest, $late)}]
        incr count
    }
    set mean [expr {$count ? $total / $count : 0.0}]
    set lowest  $mean
    set highest $mean
    dict for {name time} $arrivals {
        set lowest  [expr {min($lowest, $time)}]
        set highest [expr {max($highest, $time)}]
    }
    puts $clock_file [format "%-10s %-30s %8d" $scene "registers" $count]
    puts $clock_file [format "%-10s %-30s %8.3f ns" $scene "mean arrival" $mean]
    puts $clock_file [format "%-10s %-30s %8.3f ns" $scene "register arrival range" [expr {$highest - $lowest}]]
    puts $clock_file [format "%-10s %-30s %8.3f ns" $scene "latest register arrival" $latest]

    set outside 0
    set worst   0.0
    dict for {name unused} $port_registers {
        if {![dict exists $arrivals $name]} {
            continue
        }
        set gap [expr {abs([dict get $arrivals $name] - $mean)}]
        set worst [expr {max($worst, $gap)}]
        if {$gap > $port_register_skew} {
            incr outside
            puts $clock_file [format "%-10s port register %s %.3f ns from the mean" $scene $name $gap]
        }
    }
    puts $clock_file [format "%-10s %-30s %8d" $scene "port registers" [dict size $port_registers]]
    puts $clock_file [format "%-10s %-30s %8.3f ns" $scene "port registers, worst gap" $worst]
    puts $clock_file [format "%-10s %-30s %8d" $scene "port registers over $port_register_skew ns" $outside]

    foreach pin $macro_pins {
        set times [clock_arrival $pin $scene]
        if {$times ne ""} {
            puts $clock_file [format "%-10s %-48s %8.3f ns (lead %.3f)" $scene [get_full_name $pin] \
                [lindex $times 1] [expr {$mean - [lindex $times 1]}]]
        }
    }
}
close $clock_file
