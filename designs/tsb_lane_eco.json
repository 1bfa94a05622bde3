{
 "top": "tsb_lane",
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
  "build/eco/tree/rtl/tsb_lane.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rx_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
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
   "build/eco/tree/rtl/tsb.v",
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
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "build/eco/tree/doc/interface.rst",
 "model": "build/eco/tree/model/tsb_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tsb_lane/config.mk",
  "sdc": [
   "constraints/tsb_lane.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}