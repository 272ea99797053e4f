# ----------------------------------------------------------------------------
# morecambe_ice_180.toml : sign-off configuration, 180 MHz grade
# ----------------------------------------------------------------------------

include  = "signoff/morecambe_ice_180.limits.toml"
design   = "build/grade180/source/design.json"
patience = 3

# A trial layout of the grade can be judged with -D flow=FOLDER.
[vars]
flow = "build/grade180/flow"

[files]
synth = "$flow/1_synth.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/morecambe_ice.sdc"]
vars = { MODE = "func", GRADE = "180" }

[[mode]]
name = "shift"
sdc  = ["constraints/morecambe_ice.sdc"]
vars = { MODE = "shift", GRADE = "180" }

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
# Drop-in outline
# ----------------------------------------------------------------------------

# The grade replaces the 1.1 block on the chip, so its outline, pins and pin
# order are those of the 1.1 layout. Cells and wiring are its own.
[frozen]
start = "build/eco/flow/6_final.def"
keep  = ["pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

# East data bit 0 moved by 0.84 um from its place in the 1.1 layout
[[fault]]
name    = "moved_east_pin"
build   = "sed -i 's/+ PLACED ( 2630520 927360 ) N ;/+ PLACED ( 2630520 928200 ) N ;/' build/grade180/flow/6_final.def"
command = "make grade-floorplan-check"
says    = "FAIL outline_match"
needs   = ["build/grade180/flow/6_final.def", "build/eco/flow/6_final.def"]

[[fault]]
name    = "coarse_gates_test_enabled"
build   = "python3 tests/cases/coarse_gates_test_enabled.py build/grade180/flow/6_final.def"
command = "make grade-idle-power"
says    = "of the workload's, limit 15%"
needs   = ["build/grade180/flow/6_final.def", "build/grade180/flow/6_final.spef",
           "build/grade180/flow/scan_chains.txt"]

[[fault]]
name    = "delayed_clock_root"
build   = "python3 tests/cases/delayed_clock_root.py build/grade180/flow/6_final.def"
command = "make grade-clock-insertion"
says    = "above the limit of 3.00 ns"
needs   = ["build/grade180/flow/6_final.def", "build/grade180/flow/6_final.spef"]

[[fault]]
name    = "unstitched_scan_flop"
build   = "python3 tests/cases/unstitched_scan_flop.py build/grade180/flow/6_final.def build/grade180/flow/scan_chains.txt"
command = "make grade-scan-shift"
says    = "do not shift"
needs   = ["build/grade180/flow/6_final.def", "build/grade180/flow/6_final.spef",
           "build/grade180/flow/scan_chains.txt"]

[[fault]]
name    = "slow_reciprocal"
patch   = "tests/cases/slow_reciprocal.patch"
command = "make grade-newton-bound"
says    = "cycles between commits, limit 40"

[[fault]]
name    = "sequence_without_reset"
patch   = "tests/cases/sequence_without_reset.patch"
command = "make grade-four-state"
says    = "output samples unknown after reset"
