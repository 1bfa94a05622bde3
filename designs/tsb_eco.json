{
 "top": "tsb",
 "files": [
  "build/eco/tree/rtl/tsb_sync.v",
  "build/eco/tree/rtl/tsb_icg.v",
  "build/eco/tree/rtl/lane_capture.v",
  "build/eco/tree/rtl/lane_elastic.v",
  "build/eco/tree/rtl/lane_align.v",
  "build/eco/tree/rtl/lane_deskew.v",
  "build/eco/tree/rtl/lane_correct.v",
  "build/eco/tree/rtl/lane_compare.v",
  "build/eco/tree/rtl/lane_config.v",
  "build/eco/tree/rtl/tsb_lane.v",
  "build/eco/tree/rtl/tsb_sram_sp.v",
  "build/eco/tree/rtl/tsb_sram_tp.v",
  "build/eco/tree/rtl/tsb_reorder.v",
  "build/eco/tree/rtl/tsb_trigger.v",
  "build/eco/tree/rtl/tsb_interp.v",
  "build/eco/tree/rtl/tsb_timestamp.v",
  "build/eco/tree/rtl/tsb_pretrig.v",
  "build/eco/tree/rtl/tsb_records.v",
  "build/eco/tree/rtl/tsb_command.v",
  "build/eco/tree/rtl/tsb_reset.v",
  "build/eco/tree/rtl/tsb.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rx_clk0",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rx_clk1",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rx_clk2",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rx_clk3",
   "period_ns": 0.8889,
   "target_ns": 0.8889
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
   "build/eco/tree/macros/fakeram_256x64.v",
   "build/eco/tree/macros/fakeregfile_64x64.v",
   "build/eco/tree/model/tsb_model.sv",
   "build/eco/tree/tb/tsb_tb.sv"
  ],
  "inc": [
   "build/eco/tree/tb"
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
 "spec": "build/eco/tree/doc/interface.rst",
 "model": "build/eco/tree/model/tsb_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "tsb_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tsb/config.mk",
  "sdc": [
   "constraints/tsb.func.sdc"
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