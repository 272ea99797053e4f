rtl/ice_pkg.sv
rtl/ice_prefix_adder.sv
rtl/ice_reciprocal.sv
rtl/ice_newton_step.sv
rtl/ice_position_update.sv
rtl/ice_xpoint_search.sv
rtl/ice_xpoint_tracker.sv
tests/units/ice_tracker_tb.sv
