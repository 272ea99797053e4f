# ============================================================================
# outline.tcl : die and signal pins read from a DEF
# ============================================================================

# Returns {die_width die_height} in microns and a list of pins, each a dict
# of name, special, status, origin and shapes in database units.
proc read_outline {def_file} {
    set pins {}
    set units 1000.0
    set die {}
    set pin {}
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
            set units [expr {double($value)}]
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {$x1 / $units}] [expr {$y1 / $units}]]
        } elseif {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
            set pin [dict create name $name special [string match {*SPECIAL*} $line]]
        } elseif {[regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            dict lappend pin shapes [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
            dict set pin status $status
            dict set pin origin [list $x $y]
            if {![dict get $pin special]} {
                lappend pins $pin
            }
        } elseif {[string match {END PINS*} $line]} {
            break
        }
    }
    close $file
    if {[llength $die] != 2 || [llength $pins] == 0} {
        error "outline: no die area or signal pins in $def_file"
    }
    list $die $pins
}

