# ----------------------------------------------------------------------------
# morecambe_ice_order180.toml : sign-off configuration, release 1.2.1
# ----------------------------------------------------------------------------

include  = "signoff/morecambe_ice_180.limits.toml"
design   = "build/order180/design.json"
patience = 3

# A trial layout of the grade can be judged with -D flow=FOLDER.
[vars]
flow = "build/order180/flow"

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
build   = "sed -i 's/+ PLACED ( 2630520 927360 ) N ;/+ PLACED ( 2630520 928200 ) N ;/' build/order180/flow/6_final.def"
command = "make order180-floorplan-check"
says    = "FAIL outline_match"
needs   = ["build/order180/flow/6_final.def", "build/eco/flow/6_final.def"]

[[fault]]
name    = "coarse_gates_test_enabled"
build   = "python3 tests/cases/coarse_gates_test_enabled.py build/order180/flow/6_final.def"
command = "make order180-idle-power"
says    = "of the workload's, limit 15%"
needs   = ["build/order180/flow/6_final.def", "build/order180/flow/6_final.spef",
           "build/order180/flow/scan_chains.txt"]

[[fault]]
name    = "delayed_clock_root"
build   = "python3 tests/cases/delayed_clock_root.py build/order180/flow/6_final.def"
command = "make order180-clock-insertion"
says    = "above the limit of 3.00 ns"
needs   = ["build/order180/flow/6_final.def", "build/order180/flow/6_final.spef"]

[[fault]]
name    = "unstitched_scan_flop"
build   = "python3 tests/cases/unstitched_scan_flop.py build/order180/flow/6_final.def build/order180/flow/scan_chains.txt"
command = "make order180-scan-shift"
says    = "do not shift"
needs   = ["build/order180/flow/6_final.def", "build/order180/flow/6_final.spef",
           "build/order180/flow/scan_chains.txt"]

[[fault]]
name    = "slow_reciprocal"
patch   = "tests/cases/slow_reciprocal.patch"
command = "make order180-newton-bound"
says    = "cycles between commits, limit 40"

[[fault]]
name    = "sequence_without_reset"
patch   = "tests/cases/sequence_without_reset.patch"
command = "make order180-four-state"
says    = "output samples unknown after reset"

# A router marker and a hold miss in the final summary of the flow
[[fault]]
name    = "router_marker_left"
build   = "sed -i 's/^router_drc_markers .*/router_drc_markers   2/' build/order180/flow/reports/6_final_summary.txt"
command = "make order180-routed-check"
says    = "FAIL router_drc_markers 2"
needs   = ["build/order180/flow/reports/6_final_summary.txt"]

[[fault]]
name    = "negative_hold_slack"
build   = "sed -i 's/^func_fast_hold .*/func_fast_hold         -0.012 ns     -0.020 ns/' build/order180/flow/reports/6_final_summary.txt"
command = "make order180-routed-check"
says    = "FAIL func_fast_hold -0.012 ns"
needs   = ["build/order180/flow/reports/6_final_summary.txt"]
