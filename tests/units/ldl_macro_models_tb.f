tb/models/fakeram7_64x256.sv
tb/models/fakeregfile_128x64.sv
tests/units/ldl_macro_models_tb.sv
