model/morecambe_ice_model_pkg.sv
rtl/ice_booth_multiplier.sv
rtl/ice_lane_rounding.sv
rtl/ice_weight_generator.sv
rtl/ice_lane.sv
tests/units/ice_lane_tb.sv
