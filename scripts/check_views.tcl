# ============================================================================
# check_views.tcl : hand-off views read back and compared
# ============================================================================

set top     $::env(TOP)
set views   $::env(VIEWS_DIR)
set modes   $::env(VIEW_MODES)
set corners $::env(VIEW_CORNERS)
set failed  0

proc fail {view message} {
    puts "FAIL $view: $message"
    incr ::failed
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set files [list $top.gds $top.lef $top.v $top.spef ${top}_power_full_load.rpt ${top}_power_idle.rpt]
foreach mode $modes {
    lappend files ${top}_$mode.sdc
}
foreach corner $corners {
    lappend files ${top}_$corner.lib
}
foreach name $files {
    set path $views/$name
    if {![file isfile $path] || [file size $path] == 0} {
        fail $name "missing or empty"
    }
}
if {$failed} {
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_liberty $::env(VIEW_CELL_LIBERTY)
foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
if {[catch {read_verilog $views/$top.v; link_design $top} message]} {
    fail $top.v "does not link: $message"
    exit 1
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
puts "PASS $top.v: [dict size $ports] ports, [llength [[ord::get_db_block] getInsts]] instances"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Straps of one supply on one layer, as count, width and least spacing in um
proc strap_summary {mterm} {
    set layers {}
    set lefts {}
    set widths {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend lefts [$box xMin]
            lappend widths [expr {[$box xMax] - [$box xMin]}]
        }
    }
    set lefts [lsort -integer -unique $lefts]
    set pitch 0
    for {set index 1} {$index < [llength $lefts]} {incr index} {
        set gap [expr {[lindex $lefts $index] - [lindex $lefts [expr {$index - 1}]]}]
        if {$pitch == 0 || $gap < $pitch} {
            set pitch $gap
        }
    }
    return [list [lsort -unique $layers] [llength $layers] \
                 [expr {[tcl::mathfunc::min {*}$widths] / 1000.0}] [expr {$pitch / 1000.0}]]
}

if {[catch {read_lef $views/$top.lef} message]} {
    fail $top.lef $message
    exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $top]
    if {$found ne "NULL" && [$found isBlock]} {
        set master $found
    }
}
if {$master eq ""} {
    fail $top.lef "no block macro $top"
    exit 1
}
set before $failed

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] {*}[strap_summary $mterm]]
        continue
    }
    dict set lef_pins $name [$mterm getIoType]
    if {![dict exists $ports $name]} {
        fail $top.lef "pin $name is not a port of the netlist"
    } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
        fail $top.lef "pin $name is [$mterm getIoType] against [dict get $ports $name] in the netlist"
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $lef_pins $name]} {
        fail $top.lef "port $name of the netlist has no pin"
    }
}

# The chip reaches the supplies on TopMetal1 only, from its TopMetal2.
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        fail $top.lef "no supply pin $name"
        continue
    }
    lassign [dict get $supplies $name] use layers count width pitch
    if {$use ne $type || $layers ne "TopMetal1"} {
        fail $top.lef "$name is $use on $layers, not $type on TopMetal1"
    } else {
        puts "PASS $top.lef: $name $count shapes on TopMetal1, $width um wide, least pitch $pitch um"
    }
}
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
        fail $top.lef "no obstruction on $layer"
    }
}
if {$failed == $before} {
    puts "PASS $top.lef: [dict size $lef_pins] signal pins as in the netlist,\
          [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um,\
          obstructions on [join $blocked {, }]"
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# First entry of each table, at the smallest input slew and load, keyed by
# pin, related pin, timing type, group and table. Early times stand in the
# groups with an sdf_cond.
proc first_entries {text} {
    set entries {}
    set pin ""
    set arc {}
    set table ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^pin\("?([^")]+)"?\)} $line -> pin]} {
            set arc {}
        } elseif {[string match "timing()*" $line]} {
            set arc [dict create related "" type "" group late]
        } elseif {![dict size $arc]} {
            continue
        } elseif {[regexp {^related_pin : "?([^";]+)} $line -> related]} {
            dict set arc related $related
        } elseif {[regexp {^timing_type : (\w+)} $line -> type]} {
            dict set arc type $type
        } elseif {[string match "sdf_cond*" $line]} {
            dict set arc group early
        } elseif {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> name]} {
            if {$table ne ""} {
                error "no values read in $table of $pin"
            }
            set table $name
        } elseif {$table ne "" && [regexp {^values\("([^",]+)} $line -> value]} {
            set key [list $pin [dict get $arc related] [dict get $arc type] [dict get $arc group] $table]
            if {[dict exists $entries $key]} {
                error "table [join $key /] stands twice"
            }
            dict set entries $key $value
            set table ""
        }
    }
    if {$table ne ""} {
        error "no values read in $table of $pin"
    }
    return $entries
}

# Each corner holds the block as one cell with the netlist's ports and some
# arcs.
set view_entries {}
foreach corner $corners {
    set name ${top}_$corner.lib
    if {[catch {read_liberty $views/$name} message]} {
        fail $name $message
        continue
    }
    set cells [get_lib_cells -quiet ${top}_$corner/$top]
    if {[llength $cells] != 1} {
        fail $name "no cell $top"
        continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cells] {
        if {![$pin is_bus]} {
            lappend lib_pins [get_property $pin name]
        }
    }
    set missing {}
    foreach port [dict keys $ports] {
        if {$port ni $lib_pins} {
            lappend missing $port
        }
    }
    set extra {}
    foreach pin $lib_pins {
        if {![dict exists $ports $pin]} {
            lappend extra $pin
        }
    }
    set arcs [llength [$cells timing_arc_sets]]
    set text [read_text $views/$name]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $text -> tree]} {
        set tree ""
    }
    if {[catch {first_entries $text} entries]} {
        fail $name $entries
    } elseif {[llength $missing] || [llength $extra]} {
        fail $name "pins differ from the netlist's ports (missing [lrange $missing 0 4], extra [lrange $extra 0 4])"
    } elseif {$arcs == 0} {
        fail $name "no timing arcs"
    } elseif {$tree eq ""} {
        fail $name "no clock tree delay on clk"
    } else {
        dict set view_entries $corner $entries
        puts "PASS $name: [llength $lib_pins] pins, $arcs arc sets, clock tree $tree ns"
    }
}

# A view written with several corners loaded takes slow figures into the
# fast one, which hides hold misses at the chip. Every delay and transition
# must therefore shrink from slow to typical to fast. A setup or hold check
# at a port is the data delay less the clock latency to the first register
# or gate, so it need not shrink, and must only differ from the slow one.
if {[dict size $view_entries] == 3} {
    set slow_entries    [dict get $view_entries slow]
    set typical_entries [dict get $view_entries typ]
    set fast_entries    [dict get $view_entries fast]
    set unmatched {}
    set unordered {}
    set largest 0
    set checks 0
    dict for {key slow} $slow_entries {
        if {![dict exists $typical_entries $key] || ![dict exists $fast_entries $key]} {
            lappend unmatched $key
            continue
        }
        set typical [dict get $typical_entries $key]
        set fast    [dict get $fast_entries $key]
        if {[string match *_constraint [lindex $key end]]} {
            incr checks
            if {$fast == $slow} {
                lappend unordered "[join $key /] $slow $typical $fast"
            }
        } elseif {!($fast < $typical && $typical < $slow)} {
            lappend unordered "[join $key /] $slow $typical $fast"
        } elseif {$slow > 0 && $fast / $slow > $largest} {
            set largest [expr {$fast / $slow}]
        }
    }
    foreach entries [list $typical_entries $fast_entries] {
        foreach key [dict keys $entries] {
            if {![dict exists $slow_entries $key]} {
                lappend unmatched $key
            }
        }
    }
    set tables [dict size $slow_entries]
    set output_key [list {east_tdata[0]} clk rising_edge early cell_rise]
    if {$tables == 0} {
        fail "timing views" "no tables read"
    } elseif {[llength $unmatched]} {
        fail "timing views" "[llength $unmatched] tables not in all three corners, first [join [lindex $unmatched 0] /]"
    } elseif {[llength $unordered]} {
        fail "timing views" "[llength $unordered] of $tables tables not faster at fast than typical than slow,\
                              or checks equal at fast and slow (slow, typical, fast ns), first:\
                              [join [lrange $unordered 0 2] {; }]"
    } elseif {![dict exists $slow_entries $output_key]} {
        fail "timing views" "no early clock to output arc of east_tdata\[0\]"
    } else {
        puts "PASS timing views: [expr {$tables - $checks}] delay tables faster at fast than typical than slow\
              and $checks check tables other at fast than at slow, fast delays at most\
              [format %.0f [expr {100 * $largest}]]% of slow, early east_tdata\[0\] clock to output\
              [dict get $slow_entries $output_key], [dict get $typical_entries $output_key],\
              [dict get $fast_entries $output_key] ns"
    }
} else {
    fail "timing views" "not every corner could be compared"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A hand-off SDC holds plain SDC commands with literal values. Each port
# but the clock has its budget, and every object named exists.
set sdc_commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay
                  set_output_delay set_load set_driving_cell set_case_analysis set_timing_derate set_max_fanout}
set scan_enable {func 0 shift 1}

foreach mode $modes {
    set name ${top}_$mode.sdc
    set text [read_text $views/$name]
    set before $failed
    set constrained {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set command [lindex [split $line] 0]
        if {$command ni $sdc_commands} {
            fail $name "not a plain SDC command: [string range $line 0 60]"
            continue
        }
        set plain [regsub -all {\{[^\}]*\}} $line {}]
        if {[string first "\$" $plain] >= 0 || [regexp {\[(expr|set|source|info|dict)\M} $plain]} {
            fail $name "variable or expression: [string range $line 0 60]"
        }
        foreach {all kind object} [regexp -all -inline {get_(ports|pins) \{([^\}]+)\}} $line] {
            if {[llength [get_$kind -quiet $object]] == 0} {
                fail $name "no [string trimright $kind s] $object in the netlist"
            }
        }
        if {$command in {set_input_delay set_output_delay} && [regexp {get_ports \{([^\}]+)\}\]$} $line -> port]} {
            dict lappend constrained $port [expr {[string match "* -max *" $line] ? "max" : "min"}]
        }
    }
    if {![regexp -line {^create_clock -name clk -period (\S+) \[get_ports \{clk\}\]} $text -> period]} {
        fail $name "no clock clk"
        set period ?
    }
    if {![regexp -line "^set_case_analysis [dict get $scan_enable $mode] \\\[get_ports \\{scan_en\\}\\\]" $text]} {
        fail $name "scan_en is not held at [dict get $scan_enable $mode]"
    }
    foreach port [dict keys $ports] {
        if {$port eq "clk"} {
            continue
        }
        set sides [lsort -unique [expr {[dict exists $constrained $port] ? [dict get $constrained $port] : {}}]]
        if {$sides ne {max min}} {
            fail $name "port $port has no -max and -min budget"
        }
    }
    if {[catch {read_sdc $views/$name} message]} {
        fail $name "read_sdc: $message"
    }
    if {$failed == $before} {
        puts "PASS $name: clock period $period ns, scan_en [dict get $scan_enable $mode],\
              [dict size $constrained] ports with budgets, no variable"
    }
}

# ----------------------------------------------------------------------------
# Parasitics, layout and power reports
# ----------------------------------------------------------------------------

set channel [open $views/$top.spef]
set head [read $channel 4096]
close $channel
if {![regexp -line "^\\*DESIGN \"$top\"" $head]} {
    fail $top.spef "no *DESIGN \"$top\" in the header"
} else {
    puts "PASS $top.spef: design $top"
}

set channel [open $views/$top.gds rb]
binary scan [read $channel 4] H8 record
close $channel
if {$record ne "00060002"} {
    fail $top.gds "no GDSII header record"
} else {
    puts "PASS $top.gds: GDSII, [format %.1f [expr {[file size $views/$top.gds] / 1e6}]] MB"
}

foreach window {full_load idle} {
    set name ${top}_power_$window.rpt
    set text [read_text $views/$name]
    set totals {}
    foreach corner {typ slow} {
        if {[regexp -line "^$corner\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> \
                clock registers logic macros cells total]} {
            lappend totals "$corner $total mW"
        }
    }
    set sections [regexp -all -line {^[0-9]+\. Units at} $text]
    if {[llength $totals] != 2 || $sections != 2} {
        fail $name "groups or units missing at typ or slow"
    } elseif {$window eq "idle" && ![regexp -line {^[0-9]+\. Cells of highest power} $text]} {
        fail $name "no list of the cells that run in idle"
    } else {
        puts "PASS $name: [join $totals {, }]"
    }
}

exit [expr {$failed > 0}]
