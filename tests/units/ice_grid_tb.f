-DFUNCTIONAL
rtl/ice_sram_256x64.sv
rtl/ice_clock_gate.sv
rtl/ice_grid_buffer.sv
rtl/ice_stencil_scheduler.sv
tb/cells/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/units/ice_grid_tb.sv
