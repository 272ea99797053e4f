# ----------------------------------------------------------------------------
# morecambe_ice_eco.toml : sign-off configuration, release 1.1 ECO
# ----------------------------------------------------------------------------

include  = "signoff/morecambe_ice.limits.toml"
design   = "build/eco/source/design.json"
patience = 3

[files]
synth = "build/eco/flow/1_synth.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/morecambe_ice.sdc"]
vars = { MODE = "func", GRADE = "160" }

[[mode]]
name = "shift"
sdc  = ["constraints/morecambe_ice.sdc"]
vars = { MODE = "shift", GRADE = "160" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------------

# The 1.0 logic of result bit 7 into the east skid buffer drives nothing
# once the 1.1 cones replace it, and is removed. The three new registers join
# leaves of the 1.0 clock tree, which gains no cell.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_127432_", "_127433_", "_127434_", "_127435_",
          "_127616_", "_127617_", "_127618_", "_127619_",
          "_127773_", "_139115_", "_139116_", "_139280_",
          "_139281_", "_139282_", "rebuffer24946", "rebuffer25565",
          "u_controller.new_configuration$_DFFE_PP_",
          "u_controller.result_flags[7]$_DFFE_PP_",
          "u_output.header_flags[7]$_DFFE_PP_"]
reason = "removed: the dead 1.0 logic of result bit 7 (build/eco/flow/reports/6_final_removed.txt); clock sinks: the three registers that release 1.1 adds"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Derived from the patch before the layout run (runs/08_eco_release_1_1.rst):
# the cone list holds 172 gates, 3 registers and 1 tie cell, with a quarter
# more for repair of the new logic; only the 135 cells in the 1.0 cones of the
# two changed registers can fall dead; about 250 nets are touched, and the
# router may rip up one neighbour for each.
[[goal]]
figure = "cells_added"
max    = 220

[[goal]]
figure = "cells_removed"
max    = 135

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 500
