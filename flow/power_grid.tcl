# ============================================================================
# power_grid.tcl : supply connections, core and macro grids
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Both supply pins of the SRAM array side join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails and upright TopMetal1 straps, which are the block's supply
# pins, joined by via stacks. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer $supply_pin_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Horizontal Metal5 straps cross the macros' upright Metal4 supply stripes
# and reach up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [list $grid_macro $list_macro] \
    -orient {R0 MX} -halo $macro_halo -voltage_domains CORE
add_pdn_stripe  -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $supply_pin_layer]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning -error_file $reports_dir/2_3_power_grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports_dir/2_3_power_grid_vss.rpt

save_stage 2_3_power_grid
