# ============================================================================
# layout_options_180.tcl : layout tool options of the 180 MHz grade
# ============================================================================

# Every port keeps a buffer of its own through the repairs.
set_opt_config -keep_port_buffers 1

# Cell area has room in the fixed outline, so setup repair may spend more of
# it on the period than by default.
set_opt_config -area_per_period 10
