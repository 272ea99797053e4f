+define+FUNCTIONAL
rtl/ice_pkg.sv
rtl/ice_booth_multiplier.sv
rtl/ice_clock_gate.sv
rtl/ice_error_unit.sv
rtl/ice_evaluation_controller.sv
rtl/ice_gain_unit.sv
rtl/ice_grid_buffer.sv
rtl/ice_lane.sv
rtl/ice_lane_rounding.sv
rtl/ice_multiply_accumulate.sv
rtl/ice_newton_step.sv
rtl/ice_output_unit.sv
rtl/ice_packet_unit.sv
rtl/ice_position_update.sv
rtl/ice_prefix_adder.sv
rtl/ice_reciprocal.sv
rtl/ice_register_file.sv
rtl/ice_reset_register.sv
rtl/ice_skid_buffer.sv
rtl/ice_sram_256x64.sv
rtl/ice_sram_64x64.sv
rtl/ice_stencil_scheduler.sv
rtl/ice_weight_generator.sv
rtl/ice_xpoint_search.sv
rtl/ice_xpoint_tracker.sv
rtl/morecambe_ice.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
tb/cells/sg13g2_slgcp_1.v
model/morecambe_ice_model_pkg.sv
tb/morecambe_ice_tb_pkg.sv
tests/contracts/contract_checks.sv
tests/contracts/contracts_tb.sv
