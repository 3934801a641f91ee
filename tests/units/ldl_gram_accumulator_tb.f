rtl/ldl_clock_gate.sv
rtl/ldl_gram_accumulator.sv
tests/units/ldl_gram_accumulator_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
