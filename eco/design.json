{
 "top": "epinal_abd",
 "files": [
  "build/epinal_abd_eco/src/rtl/epinal_pkg.sv",
  "build/epinal_abd_eco/src/rtl/acs_unit.sv",
  "build/epinal_abd_eco/src/rtl/apb_registers.sv",
  "build/epinal_abd_eco/src/rtl/channel_estimator.sv",
  "build/epinal_abd_eco/src/rtl/clock_gate.sv",
  "build/epinal_abd_eco/src/rtl/convolutional_decoder.sv",
  "build/epinal_abd_eco/src/rtl/correlator_array.sv",
  "build/epinal_abd_eco/src/rtl/correlator_lane.sv",
  "build/epinal_abd_eco/src/rtl/energy_unit.sv",
  "build/epinal_abd_eco/src/rtl/epinal_abd.sv",
  "build/epinal_abd_eco/src/rtl/peak_detector.sv",
  "build/epinal_abd_eco/src/rtl/reset_synchronizer.sv",
  "build/epinal_abd_eco/src/rtl/result_stream.sv",
  "build/epinal_abd_eco/src/rtl/sample_capture.sv",
  "build/epinal_abd_eco/src/rtl/sample_memory.sv",
  "build/epinal_abd_eco/src/rtl/synchronizer.sv",
  "build/epinal_abd_eco/src/rtl/trellis_equalizer.sv",
  "build/epinal_abd_eco/src/rtl/window_sequencer.sv"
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
   "build/epinal_abd_eco/src/model/epinal_model_pkg.sv",
   "build/epinal_abd_eco/src/tb/epinal_stimulus_pkg.sv",
   "build/epinal_abd_eco/src/tb/epinal_abd_tb.sv"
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
   "+test=malformed",
   "+test=resets,lock_resets,locked_resets",
   "+test=reset_lengths,locked_transfer_resets",
   "+test=config,lock_close,locked_close",
   "+test=stall",
   "+test=random +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/epinal_abd_eco/src/model/epinal_model_pkg.sv",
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
