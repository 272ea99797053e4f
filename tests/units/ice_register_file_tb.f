rtl/ice_pkg.sv
rtl/ice_register_file.sv
tests/units/ice_register_file_tb.sv
