# ----------------------------------------------------------------------------
# morecambe_ice.toml : sign-off configuration, flat level
# ----------------------------------------------------------------------------

include  = "signoff/morecambe_ice.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
# Faults of the own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "core_aspect_outline"
patch   = "tests/cases/core_aspect_outline.patch"
command = "make floorplan-check"
says    = "die aspect"
needs   = ["build/flow/1_synth.v",
           "build/flow/2_1_floorplan.odb", "build/flow/2_1_floorplan.def",
           "build/flow/2_2_scan.odb", "build/flow/2_2_scan.def",
           "build/flow/2_3_power_grid.odb", "build/flow/2_3_power_grid.def",
           "build/flow/3_1_place_global.odb", "build/flow/3_1_place_global.def",
           "build/flow/3_2_scan_chains.odb", "build/flow/3_2_scan_chains.def",
           "build/flow/3_place.odb", "build/flow/3_place.def"]

[[fault]]
name    = "slow_reciprocal"
patch   = "tests/cases/slow_reciprocal.patch"
command = "make newton-bound"
says    = "cycles between commits, limit 40"

[[fault]]
name    = "sequence_without_reset"
patch   = "tests/cases/sequence_without_reset.patch"
command = "make four-state"
says    = "output samples unknown after reset"

[[fault]]
name    = "delayed_clock_root"
build   = "python3 tests/cases/delayed_clock_root.py build/flow/6_final.def"
command = "make clock-insertion"
says    = "above the limit of 3.00 ns"
needs   = ["build/flow/6_final.def", "build/flow/6_final.spef"]

[[fault]]
name    = "unstitched_scan_flop"
build   = "python3 tests/cases/unstitched_scan_flop.py build/flow/6_final.def build/flow/scan_chains.txt"
command = "make scan-shift"
says    = "do not shift"
needs   = ["build/flow/6_final.def", "build/flow/6_final.spef", "build/flow/scan_chains.txt"]

[[fault]]
name    = "coarse_gates_test_enabled"
build   = "python3 tests/cases/coarse_gates_test_enabled.py build/flow/6_final.def"
command = "make idle-power"
says    = "of the workload's, limit 15%"
needs   = ["build/flow/6_final.def", "build/flow/6_final.spef"]
