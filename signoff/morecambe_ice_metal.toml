# ----------------------------------------------------------------------------
# morecambe_ice_metal.toml : sign-off configuration, metal-only release
# ----------------------------------------------------------------------------

include  = "signoff/morecambe_ice_metal.limits.toml"
design   = "build/metal/source/design.json"
patience = 3

# A trial layout of the release can be judged with -D flow=FOLDER.
[vars]
flow = "build/metal/flow"

# The 1.3 synthesis with the change written into it (scripts/eco_golden.py),
# since the layout is the 1.4 netlist with the new logic on spare cells.
[files]
synth = "$flow/1_synth_eco.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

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

# As release 1.4
[[goal]]
figure = "power_mw"
max    = 52.0

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Every cell and base layer of 1.4 stays, with the outline and pins, and the
# masks above Metal3 are unchanged.
[frozen]
start  = "build/spare/flow/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 17 new nets, 16 tapped or rewired nets, 14 spare tie nets whose loads
# change and 3 flop tie nets left without a load, from the ECO's net list
# (build/metal/flow/6_2_plan.txt), and the old names of the 3 spare flop
# outputs that take the RTL's register names. Every other net is held in the
# route.
[[goal]]
figure = "nets_rerouted"
max    = 53

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

# Coarse gates held open by their test enable keep every gated unit clocked
# in idle.
[[fault]]
name    = "coarse_gates_test_enabled"
build   = "python3 tests/cases/coarse_gates_test_enabled.py build/metal/flow/6_final.def"
command = "make metal-idle-power"
says    = "FAIL idle_power_typ_mw"
needs   = ["build/metal/flow/6_final.def", "build/metal/flow/6_final.spef", "build/spare/flow/scan_chains.txt"]

# East data bit 0 moved by 0.84 um from its place in the 1.1 layout
[[fault]]
name    = "moved_east_pin"
build   = "sed -i 's/+ PLACED ( 2630520 927360 ) N ;/+ PLACED ( 2630520 928200 ) N ;/' build/metal/flow/6_final.def"
command = "make metal-floorplan-check"
says    = "FAIL outline_match"
needs   = ["build/metal/flow/6_final.def", "build/eco/flow/6_final.def"]

[[fault]]
name    = "delayed_clock_root"
build   = "python3 tests/cases/delayed_clock_root.py build/metal/flow/6_final.def"
command = "make metal-clock-insertion"
says    = "above the limit of 3.00 ns"
needs   = ["build/metal/flow/6_final.def", "build/metal/flow/6_final.spef"]

[[fault]]
name    = "unstitched_scan_flop"
build   = "python3 tests/cases/unstitched_scan_flop.py build/metal/flow/6_final.def build/spare/flow/scan_chains.txt"
command = "make metal-scan-shift"
says    = "do not shift"
needs   = ["build/metal/flow/6_final.def", "build/metal/flow/6_final.spef", "build/spare/flow/scan_chains.txt"]

[[fault]]
name    = "slow_reciprocal"
patch   = "tests/cases/slow_reciprocal.patch"
command = "make metal-newton-bound"
says    = "cycles between commits, limit 40"

[[fault]]
name    = "sequence_without_reset"
patch   = "tests/cases/sequence_without_reset.patch"
command = "make metal-four-state"
says    = "output samples unknown after reset"

# A free spare gate's output takes over one load of a design net.
[[fault]]
name    = "spare_loaded_output"
build   = "python3 tests/cases/spare_loaded_output.py build/metal/flow/6_final.def"
command = "make metal-census"
says    = "FAIL spare_outputs: spare_40_nand2_a Y drives 1 load(s)"
needs   = ["build/metal/flow/6_final.def", "build/metal/flow/6_final.v", "build/spare/flow/spares.txt", "build/spare/flow/scan_chains.txt"]

# One free spare group is taken out of the layout.
[[fault]]
name    = "spare_group_removed"
build   = "python3 tests/cases/spare_group_removed.py build/metal/flow/6_final.def"
command = "make metal-census"
says    = "FAIL spare_groups: group 40 of the table has no cells in the layout"
needs   = ["build/metal/flow/6_final.def", "build/metal/flow/6_final.v", "build/spare/flow/spares.txt", "build/spare/flow/scan_chains.txt"]

# A used spare's input put back on its group's tie net
[[fault]]
name    = "used_spare_tied"
build   = "python3 tests/cases/used_spare_tied.py build/metal/flow/6_final.def"
command = "make metal-census"
says    = "FAIL spare_used: spare_95_aoi21 A1 is on the tie net spare_95_low_2"
needs   = ["build/metal/flow/6_final.def", "build/metal/flow/6_final.v", "build/spare/flow/spares.txt", "build/spare/flow/scan_chains.txt"]
