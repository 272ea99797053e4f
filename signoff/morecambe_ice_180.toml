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
