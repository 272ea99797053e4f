# ============================================================================
# check_views.tcl : hand-off LEF and Liberty read back
# ============================================================================

set top    $::env(TOP)
set failed 0

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
    puts "FAIL lef [file tail $::env(VIEW_LEF)]: $message"
    exit 1
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} {
    puts "FAIL lef [file tail $::env(VIEW_LEF)]: no block macro $top"
    exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
puts "PASS lef [file tail $::env(VIEW_LEF)]: [llength $lef_pins] signal pins,\
      [format %.1f [expr {[$master getWidth] / 1000.0}]] x [format %.1f [expr {[$master getHeight] / 1000.0}]] um"

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Each view must hold the block as one cell with the LEF's pins and some arcs.
foreach lib $::env(VIEW_LIBERTY) {
    set name [file tail $lib]
    if {[catch {read_liberty $lib} message]} {
        puts "FAIL liberty $name: $message"
        set failed 1
        continue
    }
    set cells [get_lib_cells -quiet [file rootname $name]/$top]
    if {[llength $cells] != 1} {
        puts "FAIL liberty $name: no cell $top"
        set failed 1
        continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cells] {
        if {![$pin is_bus]} {
            lappend lib_pins [get_property $pin name]
        }
    }
    set lib_pins [lsort $lib_pins]
    set arcs [llength [$cells timing_arc_sets]]
    if {$lib_pins ne $lef_pins} {
        puts "FAIL liberty $name: pins differ from the LEF ([llength $lib_pins] against [llength $lef_pins])"
        set failed 1
    } elseif {$arcs == 0} {
        puts "FAIL liberty $name: no timing arcs"
        set failed 1
    } else {
        puts "PASS liberty $name: [llength $lib_pins] pins, $arcs arc sets"
    }
}

exit $failed
