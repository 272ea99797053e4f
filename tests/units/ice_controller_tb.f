-DFUNCTIONAL
rtl/ice_pkg.sv
rtl/ice_sram_64x64.sv
rtl/ice_clock_gate.sv
rtl/ice_evaluation_controller.sv
tb/cells/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/units/ice_controller_tb.sv
