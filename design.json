{
 "top": "epinal_abd",
 "files": [
  "rtl/epinal_pkg.sv",
  "rtl/acs_unit.sv",
  "rtl/apb_registers.sv",
  "rtl/channel_estimator.sv",
  "rtl/clock_gate.sv",
  "rtl/convolutional_decoder.sv",
  "rtl/correlator_array.sv",
  "rtl/correlator_lane.sv",
  "rtl/energy_unit.sv",
  "rtl/epinal_abd.sv",
  "rtl/peak_detector.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/result_stream.sv",
  "rtl/sample_capture.sv",
  "rtl/sample_memory.sv",
  "rtl/synchronizer.sv",
  "rtl/trellis_equalizer.sv",
  "rtl/window_sequencer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "epinal_abd_tb",
  "files": [
   "model/epinal_model_pkg.sv",
   "tb/epinal_stimulus_pkg.sv",
   "tb/epinal_abd_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure,lock_backpressure",
   "+test=hold,lock_in_process,locked_in_process",
   "+test=delays",
   "+test=ranking,lock_sectors",
   "+test=threshold",
   "+test=malformed,stray_last,short_pair",
   "+test=resets,lock_resets,locked_resets",
   "+test=reset_lengths,locked_transfer_resets,crossing_resets",
   "+test=config,lock_close,locked_close",
   "+test=stall,window_count",
   "+test=random +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/epinal_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/epinal_abd.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
