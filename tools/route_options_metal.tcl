# ============================================================================
# route_options_metal.tcl : router options of the release 1.5 ECO route
# ============================================================================

# A tapped net that keeps wire on Metal4 and above is out of the Metal2 to
# Metal3 range, so the range stays at Metal5 and each routed net is held to
# Metal2 and Metal3 by the tool's own net setting. The splice checks that no
# new wire or via lies above Metal3.
set_net_routing -layers Metal2-Metal3 [get_nets $::routed_nets]

# The router's antenna cure may add cells, which a metal-only change cannot,
# so antennas are left to the check after the splice.
set ::detailed_route_options {-skip_antennas -no_timing}
