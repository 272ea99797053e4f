# ============================================================================
# picture.tcl : layout picture of a placed DEF
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins; the supply straps would hide them
set resolution 3.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
