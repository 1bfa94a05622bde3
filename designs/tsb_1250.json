{
 "top": "tsb",
 "files": [
  "rtl/tsb_sync.v",
  "rtl/tsb_icg.v",
  "rtl/lane_capture.v",
  "rtl/lane_elastic.v",
  "rtl/lane_align.v",
  "rtl/lane_deskew.v",
  "rtl/lane_correct.v",
  "rtl/lane_compare.v",
  "rtl/lane_config.v",
  "rtl/tsb_lane.v",
  "rtl/tsb_sram_sp.v",
  "rtl/tsb_sram_tp.v",
  "rtl/tsb_reorder.v",
  "rtl/tsb_trigger.v",
  "rtl/tsb_interp.v",
  "rtl/tsb_timestamp.v",
  "rtl/tsb_pretrig.v",
  "rtl/tsb_records.v",
  "rtl/tsb_command.v",
  "rtl/tsb_reset.v",
  "rtl/tsb.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "rx_clk0",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "rx_clk1",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "rx_clk2",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "rx_clk3",
   "period_ns": 0.8,
   "target_ns": 0.8
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tsb_tb",
  "files": [
   "macros/fakeram_256x64.v",
   "macros/fakeregfile_64x64.v",
   "model/tsb_model.sv",
   "tb/tsb_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=training",
   "+test=deskew",
   "+test=modes",
   "+test=fraction",
   "+test=timestamp",
   "+test=records",
   "+test=rx_reset",
   "+test=core_reset",
   "+test=phase",
   "+test=elastic",
   "+test=search"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/tsb_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "tsb_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tsb/config.mk",
  "sdc": [
   "constraints/tsb_1250.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": 16.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
