{
 "top": "ldl_preprocessor",
 "files": [
  "rtl/ldl_recip_table_pkg.sv",
  "rtl/ldl_schedule_pkg.sv",
  "rtl/ldl_ahb_regs.sv",
  "rtl/ldl_clock_gate.sv",
  "rtl/ldl_config_port.sv",
  "rtl/ldl_config_queue.sv",
  "rtl/ldl_context_file.sv",
  "rtl/ldl_engine.sv",
  "rtl/ldl_engine_sequencer.sv",
  "rtl/ldl_factor_buffer.sv",
  "rtl/ldl_factor_ram.sv",
  "rtl/ldl_gram_accumulator.sv",
  "rtl/ldl_gram_buffer.sv",
  "rtl/ldl_gram_ram.sv",
  "rtl/ldl_input_skid.sv",
  "rtl/ldl_output_skid.sv",
  "rtl/ldl_preprocessor.sv",
  "rtl/ldl_recip_unit.sv",
  "rtl/ldl_reset_sync.sv",
  "rtl/ldl_set_packer.sv",
  "rtl/ldl_status_cdc.sv",
  "rtl/ldl_sync2.sv",
  "rtl/ldl_update_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.041667,
   "target_ns": 1.041667
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ldl_preprocessor_tb",
  "files": [
   "tb/ldl_preprocessor_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=two_stream",
   "+test=idle",
   "+test=mixed",
   "+test=stalls +seed=1",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=registers",
   "+test=rule_breaks",
   "+test=extremes"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/ldl_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_eighth_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "QRD Architecture Using the Modified ILMGS Algorithm for MIMO Systems"
  ]
 }
}
