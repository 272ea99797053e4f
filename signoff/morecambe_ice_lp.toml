# ----------------------------------------------------------------------------
# morecambe_ice_lp.toml : sign-off configuration, idle power release
# ----------------------------------------------------------------------------

include  = "signoff/morecambe_ice_lp.limits.toml"
design   = "build/lp/source/design.json"
patience = 3

# A trial layout of the release can be judged with -D flow=FOLDER.
[vars]
flow = "build/lp/flow"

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

# Release 1.1 plus the 3% spread seen between layouts of the same RTL
[[goal]]
figure = "power_mw"
max    = 52.0

# ----------------------------------------------------------------------------
# Drop-in outline
# ----------------------------------------------------------------------------

# The release replaces the 1.1 block on the chip, so its outline, pins and
# pin order are those of the 1.1 layout. Cells and wiring are its own.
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
build   = "python3 tests/cases/coarse_gates_test_enabled.py build/lp/flow/6_final.def"
command = "make lp-idle-power"
says    = "FAIL idle_power_typ_mw"
needs   = ["build/lp/flow/6_final.def", "build/lp/flow/6_final.spef", "build/lp/flow/scan_chains.txt"]

# East data bit 0 moved by 0.84 um from its place in the 1.1 layout
[[fault]]
name    = "moved_east_pin"
build   = "sed -i 's/+ PLACED ( 2630520 927360 ) N ;/+ PLACED ( 2630520 928200 ) N ;/' build/lp/flow/6_final.def"
command = "make lp-floorplan-check"
says    = "FAIL outline_match"
needs   = ["build/lp/flow/6_final.def", "build/eco/flow/6_final.def"]

[[fault]]
name    = "delayed_clock_root"
build   = "python3 tests/cases/delayed_clock_root.py build/lp/flow/6_final.def"
command = "make lp-clock-insertion"
says    = "above the limit of 3.00 ns"
needs   = ["build/lp/flow/6_final.def", "build/lp/flow/6_final.spef"]

[[fault]]
name    = "unstitched_scan_flop"
build   = "python3 tests/cases/unstitched_scan_flop.py build/lp/flow/6_final.def build/lp/flow/scan_chains.txt"
command = "make lp-scan-shift"
says    = "do not shift"
needs   = ["build/lp/flow/6_final.def", "build/lp/flow/6_final.spef", "build/lp/flow/scan_chains.txt"]

[[fault]]
name    = "slow_reciprocal"
patch   = "tests/cases/slow_reciprocal.patch"
command = "make lp-newton-bound"
says    = "cycles between commits, limit 40"

[[fault]]
name    = "sequence_without_reset"
patch   = "tests/cases/sequence_without_reset.patch"
command = "make lp-four-state"
says    = "output samples unknown after reset"
