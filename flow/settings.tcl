# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set site_name          CoreSite
set grid_macro         RM_IHPSG13_1P_256x64_c2_bm_bist
set list_macro         RM_IHPSG13_1P_64x64_c2_bm_bist
set signal_layers      {Metal2 Metal5}
set supply_pin_layer   TopMetal1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization   0.62
set die_aspect         1.5
# The grid wants the core at least 20 um inside the die. The margins are
# multiples of the site width (0.48) and of the row height (3.78), so that
# rows and tracks start in step.
set core_margin_x      20.16
set core_margin_y      22.68
set grid_channel       150.0
# Neighbouring grid pairs stand one row apart. Abutted, the N-wells of two
# macros came 1.66 um apart, under the 1.8 um of rule NW.b1.
set pair_gap           3.78
set macro_gap          40.0
set macro_halo         5.0
set east_strip_width   120.0

# The channels between macros take a quarter of their area in cells, which
# holds the capture flops, copy select and write path. At half, lane logic
# spread into them, and four lanes missed the clock by 3 ns at placement.
set channel_density    25.0

# Grid bank instances by copy and bank; the other 256x64 macros are the gain
# memories, and the 64x64 macro is the control-point list.
set grid_pattern       {g_copy\\?\[([01])\\?\]\.g_bank\\?\[([0-3])\\?\]}

# Pins
set pin_layer_across   Metal3
set pin_layer_along    Metal2
set east_pin_band      140.0
set south_pin_band     240.0
set pin_spacing        1.68

# Track pitches on Metal1 to Metal5, in step with the cell pins
set track_pitch_x      0.48
set track_pitch_y      0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set strap_width        2.2
set strap_pitch        75.6
set strap_offset       13.6
set macro_strap_layer  Metal5
set macro_strap_width  1.8
set macro_strap_pitch  20.0
set macro_strap_offset 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port   scan_en
set scan_twins {
    sg13g2_dfrbp_1     sg13g2_sdfrbp_1
    sg13g2_dfrbp_2     sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
}
set clock_gate_cell    sg13g2_slgcp_1
set scan_chain_count   16
set scan_input_port    scan_in
set scan_output_port   scan_out
set scan_stripe_height 40.0
set port_buffer_cell   sg13g2_buf_4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.65
set tie_ports          {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set layout_dont_use    {sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
                        sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves as well.
set clock_leaf_size    8
set coarse_gate_cell   {*gate*.u_cell}
set coarse_gate_rows   2
# The SRAM read data leaves 0.56 ns of the period, so the macro clock pins
# are tapped ahead of their capture flops, up to the 1 ns that their inputs
# can spare.
set macro_clock_pin    A_CLK
set macro_clock_lead   0.8
set port_register_skew 0.3
# A non-default rule on the upper half of the tree shortened the latest
# arrival by under 20 ps, so the tree takes none.
set clock_ndr          none
set insertion_limit    3.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The flow's extraction reads setup about 0.2 ns better than sign-off's
# slow corner with its maximum RC, so repairs aim that far past zero.
set setup_margin       0.15
# The library allows 2.5 ns of slew, which left weak gates driving the lane
# multipliers with 0.75 ns edges. Repairs hold every net to this instead.
set max_slew           0.6
set hold_margin        0.05
set hold_uncertainty   0.05
set sram_hold_margin   0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity cuts by layer: crowding Metal2 slows the detailed router most.
set layer_adjustments  {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set antenna_cell       sg13g2_antennanp
set antenna_margin     10
# Plain fill only, because the decap cells break rule M1.b.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : 160}]
if {$grade ni {160 180}} {
    error "settings: unknown speed grade $grade"
}

# The 180 MHz grade and the idle power release drop into the 160 MHz
# outline, so the die, rows and pins come from that layout's DEF instead of
# the cell area.
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
    set outline_def        $::env(OUTLINE_DEF)
}
if {$grade == 180} {
    set outline_def        $::env(OUTLINE_DEF)
    set macro_clock_lead   1.3
    set setup_margin       0.2
}
