{
 "top": "tsb_lane",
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
  "rtl/tsb_lane.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "rx_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tsb_tb",
  "files": [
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
   "rtl/tsb.v",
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
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "doc/interface.rst",
 "model": "model/tsb_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tsb_lane/config.mk",
  "sdc": [
   "constraints/tsb_lane_1250.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
