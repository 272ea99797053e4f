rtl/ice_pkg.sv
rtl/ice_skid_buffer.sv
rtl/ice_output_unit.sv
tests/units/ice_output_tb.sv
