# ============================================================================
# spare_options.tcl : layout constraints of release 1.4
# ============================================================================

# Every repair of release 1.4 leaves one free load on each signal net below
# the kit's fanout limit of 8, so that a metal-only change can tap any net
# without a new buffer.
set_max_fanout 7 [current_design]
