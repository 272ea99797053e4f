# ============================================================================
# morecambe_ice.sdc : timing constraints, func and shift modes
# ============================================================================

# The mode comes from the Tcl or environment variable MODE.
if {[info exists MODE]} {
    set mode $MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    error "morecambe_ice.sdc: set MODE to func or shift"
}
if {$mode ni {func shift}} {
    error "morecambe_ice.sdc: unknown mode $mode"
}

# The speed grade comes from GRADE in the same way, 160 MHz by default.
if {[info exists GRADE]} {
    set grade $GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
} else {
    set grade 160
}
if {$grade ni {160 180}} {
    error "morecambe_ice.sdc: unknown speed grade $grade"
}

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------

#                                  func   shift
set func_period    [dict get {160 6.25   180 5.555} $grade]
set period         [dict get [list func $func_period shift 40.0] $mode]
set scan_enable    [dict get {func 0     shift 1   } $mode]
set west_input     [dict get {func 2.8   shift 10.0} $mode]
set west_output    [dict get {func 2.8   shift 10.0} $mode]
set east_input     [dict get {func 3.1   shift 10.0} $mode]
set east_output    [dict get {func 3.1   shift 10.0} $mode]
set south_input    [dict get {func 2.8   shift 10.0} $mode]
set south_output   [dict get {func 3.1   shift 10.0} $mode]

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Shift enable: low in func, high in shift. The layout flow removes this case
# again, so that the shift paths through the scan flops get hold repair.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set west_inputs   [get_ports {west_tdata[*] west_tvalid west_tlast west_tuser}]
set west_outputs  [get_ports west_tready]
set east_inputs   [get_ports east_tready]
set east_outputs  [get_ports {east_tdata[*] east_tvalid east_tlast east_tuser}]
set south_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $west_outputs
set_load 0.020 $east_outputs
set_load 0.010 $south_outputs

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream
set_input_delay  {*}$outside -max $west_input   $west_inputs
set_input_delay  {*}$outside -min 0.0           $west_inputs
set_output_delay {*}$outside -max $west_output  $west_outputs
set_output_delay {*}$outside -min 0.0           $west_outputs

# East stream
set_input_delay  {*}$outside -max $east_input   $east_inputs
set_input_delay  {*}$outside -min 0.0           $east_inputs
set_output_delay {*}$outside -max $east_output  $east_outputs
set_output_delay {*}$outside -min 0.0           $east_outputs

# South edge: reset and scan
set_input_delay  {*}$outside -max $south_input  $south_inputs
set_input_delay  {*}$outside -min 0.0           $south_inputs
set_output_delay {*}$outside -max $south_output $south_outputs
set_output_delay {*}$outside -min 0.0           $south_outputs
