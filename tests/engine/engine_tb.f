rtl/ldl_recip_table_pkg.sv
rtl/ldl_schedule_pkg.sv
rtl/ldl_clock_gate.sv
rtl/ldl_recip_unit.sv
rtl/ldl_update_lane.sv
rtl/ldl_engine_sequencer.sv
rtl/ldl_context_file.sv
rtl/ldl_set_packer.sv
rtl/ldl_engine.sv
tests/engine/engine_tb.sv
