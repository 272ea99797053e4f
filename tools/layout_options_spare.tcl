# ============================================================================
# layout_options_spare.tcl : layout tool options of release 1.4
# ============================================================================

# The tool's setup repair rebuffers without the SDC fanout limit, and in
# layout run S it left a scan enable net at 9 loads. Its own limit holds every
# optimization step to the 7 of flow/spare_options.tcl.
set_opt_config -default_max_fanout 7
