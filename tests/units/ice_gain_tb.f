rtl/ice_pkg.sv
rtl/ice_prefix_adder.sv
rtl/ice_multiply_accumulate.sv
rtl/ice_gain_unit.sv
rtl/ice_error_unit.sv
tests/units/ice_gain_tb.sv
