model/morecambe_ice_model_pkg.sv
tests/model/model_tb.sv
