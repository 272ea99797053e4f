# ----------------------------------------------------------------------------
# morecambe_ice_order.toml : sign-off configuration, release 1.4.1
# ----------------------------------------------------------------------------

include  = "signoff/morecambe_ice_spare.limits.toml"
design   = "build/order/source/design.json"
patience = 3

# A trial layout of the release can be judged with -D flow=FOLDER.
[vars]
flow = "build/order/flow"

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

# Release 1.1 plus the 3% spread seen between layouts of the same RTL, as
# in release 1.3
[[goal]]
figure = "power_mw"
max    = 52.0

# ----------------------------------------------------------------------------
# Drop-in outline
# ----------------------------------------------------------------------------

# The release replaces the earlier 160 MHz blocks on the chip, so its outline,
# pins and pin order are those of the 1.1 layout. Cells and wiring are its
# own.
[frozen]
start = "build/eco/flow/6_final.def"
keep  = ["pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

# Coarse gates held open by their test enable keep every gated unit clocked
# in idle.
[[fault]]
name    = "coarse_gates_test_enabled"
build   = "python3 tests/cases/coarse_gates_test_enabled.py build/order/flow/6_final.def"
command = "make order-idle-power"
says    = "FAIL idle_power_typ_mw"
needs   = ["build/order/flow/6_final.def", "build/order/flow/6_final.spef", "build/order/flow/scan_chains.txt"]

# East data bit 0 moved by 0.84 um from its place in the 1.1 layout
[[fault]]
name    = "moved_east_pin"
build   = "sed -i 's/+ PLACED ( 2630520 927360 ) N ;/+ PLACED ( 2630520 928200 ) N ;/' build/order/flow/6_final.def"
command = "make order-floorplan-check"
says    = "FAIL outline_match"
needs   = ["build/order/flow/6_final.def", "build/eco/flow/6_final.def"]

[[fault]]
name    = "delayed_clock_root"
build   = "python3 tests/cases/delayed_clock_root.py build/order/flow/6_final.def"
command = "make order-clock-insertion"
says    = "above the limit of 3.00 ns"
needs   = ["build/order/flow/6_final.def", "build/order/flow/6_final.spef"]

[[fault]]
name    = "unstitched_scan_flop"
build   = "python3 tests/cases/unstitched_scan_flop.py build/order/flow/6_final.def build/order/flow/scan_chains.txt"
command = "make order-scan-shift"
says    = "do not shift"
needs   = ["build/order/flow/6_final.def", "build/order/flow/6_final.spef", "build/order/flow/scan_chains.txt"]

[[fault]]
name    = "slow_reciprocal"
patch   = "tests/cases/slow_reciprocal.patch"
command = "make order-newton-bound"
says    = "cycles between commits, limit 40"

[[fault]]
name    = "sequence_without_reset"
patch   = "tests/cases/sequence_without_reset.patch"
command = "make order-four-state"
says    = "output samples unknown after reset"

# A spare gate's output takes over one load of a design net.
[[fault]]
name    = "spare_loaded_output"
build   = "python3 tests/cases/spare_loaded_output.py build/order/flow/6_final.def"
command = "make order-census"
says    = "FAIL spare_outputs: spare_40_nand2_a Y drives 1 load(s)"
needs   = ["build/order/flow/6_final.def", "build/order/flow/6_final.v", "build/order/flow/spares.txt", "build/order/flow/scan_chains.txt"]

# One spare group is taken out of the layout.
[[fault]]
name    = "spare_group_removed"
build   = "python3 tests/cases/spare_group_removed.py build/order/flow/6_final.def"
command = "make order-census"
says    = "FAIL spare_groups: group 40 of the table has no cells in the layout"
needs   = ["build/order/flow/6_final.def", "build/order/flow/6_final.v", "build/order/flow/spares.txt", "build/order/flow/scan_chains.txt"]

# A router marker and a hold miss in the final summary of the flow
[[fault]]
name    = "router_marker_left"
build   = "sed -i 's/^router_drc_markers .*/router_drc_markers   2/' build/order/flow/reports/6_final_summary.txt"
command = "make order-routed-check"
says    = "FAIL router_drc_markers 2"
needs   = ["build/order/flow/reports/6_final_summary.txt"]

[[fault]]
name    = "negative_hold_slack"
build   = "sed -i 's/^func_fast_hold .*/func_fast_hold         -0.012 ns     -0.020 ns/' build/order/flow/reports/6_final_summary.txt"
command = "make order-routed-check"
says    = "FAIL func_fast_hold -0.012 ns"
needs   = ["build/order/flow/reports/6_final_summary.txt"]
