# ============================================================================
# views_sdc.tcl : hand-off constraints of one mode, values resolved
# ============================================================================

set mode     $::env(VIEW_MODE)
set top      $::env(TOP)
set database $::env(FLOW_DIR)/6_final.odb
set corners  {slow typ fast}

# ----------------------------------------------------------------------------
# Layout at three corners
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBERTY_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $database
read_spef $::env(FLOW_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With the tree built and all three corners loaded, the port budgets take as
# their reference the register nearest the mean clock arrival at every corner,
# so one file serves each corner.
set ::clock_tree_built 1
set ::env(MODE) $mode
read_sdc $::env(SDC_FILE)

set written $::env(VIEW_SDC).written
write_sdc -digits 4 $written

# ----------------------------------------------------------------------------
# Clock arrival at the sinks
# ----------------------------------------------------------------------------

proc latency_range {corner} {
    with_output_to_variable text [list report_clock_latency -clock clk -scenes $corner -digits 3]
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+latency$} $text -> earliest latest]} {
        error "views_sdc: no clock latency at $corner"
    }
    return [list $earliest $latest]
}

set reference ""
set written_text [read [set channel [open $written]]]
close $channel
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $written_text -> reference
if {$reference eq ""} {
    error "views_sdc: the port budgets have no reference register"
}

set table {}
foreach corner $corners {
    lassign [latency_range $corner] earliest latest
    lappend table [format "# %-8s %12.3f %14.3f %12.3f" $corner [mean_clock_arrival clk $corner] $earliest $latest]
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

# The driving cell is left to each corner's own library, where write_sdc
# would name the first library read.
set lines {}
foreach line [split $written_text \n] {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub -- {-library \S+ } $line {} line
    }
    lappend lines $line
}

set digest [lindex [exec md5sum $database] 0]
set channel [open $::env(VIEW_SDC) w]
puts $channel "# ${top}_$mode.sdc : constraints of mode $mode, every value resolved"
puts $channel "#"
puts $channel "# Written from [file tail $database] (md5 $digest) with its SPEF."
puts $channel "# Port budgets count from the mean clock arrival at the block's registers."
puts $channel "# The reference pin below is the register clock pin nearest that mean at"
puts $channel "# the slow, typical and fast corners."
puts $channel "#"
puts $channel "# Clock arrival from clk in ns, with the 5% derates:"
puts $channel "# corner   mean register   earliest sink   latest sink"
foreach row $table {
    puts $channel $row
}
puts $channel "# reference $reference"
puts $channel [join $lines \n]
close $channel
file delete $written

puts "VIEW sdc $mode reference $reference"
foreach row $table {
    puts "VIEW clock [string range $row 2 end]"
}
