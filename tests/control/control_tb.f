$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/ldl_clock_gate.sv
rtl/ldl_sync2.sv
rtl/ldl_reset_sync.sv
rtl/ldl_ahb_regs.sv
rtl/ldl_config_queue.sv
rtl/ldl_config_port.sv
rtl/ldl_status_cdc.sv
tests/control/control_harness.sv
tests/control/control_tb.sv
