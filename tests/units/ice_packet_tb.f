rtl/ice_pkg.sv
rtl/ice_skid_buffer.sv
rtl/ice_register_file.sv
rtl/ice_packet_unit.sv
rtl/ice_output_unit.sv
tests/units/ice_packet_tb.sv
