rtl/ice_stencil_scheduler.sv
tests/units/ice_scheduler_tb.sv
