rtl/ldl_clock_gate.sv
rtl/ldl_factor_ram.sv
rtl/ldl_factor_buffer.sv
rtl/ldl_output_skid.sv
tb/models/fakeregfile_128x64.sv
tests/units/ldl_factor_buffer_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
