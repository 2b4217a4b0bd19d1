{
 "top": "saluda_sme",
 "files": [
  "rtl/sme_clock_gate.sv",
  "rtl/sme_sync.sv",
  "rtl/sme_reset_sync.sv",
  "rtl/sme_sram_1024x64.sv",
  "rtl/sme_sram_256x64.sv",
  "rtl/sme_ahb.sv",
  "rtl/sme_average.sv",
  "rtl/sme_calib.sv",
  "rtl/sme_column_sum.sv",
  "rtl/sme_divider.sv",
  "rtl/sme_fabric_cdc.sv",
  "rtl/sme_fit.sv",
  "rtl/sme_ingress.sv",
  "rtl/sme_lane.sv",
  "rtl/sme_moments.sv",
  "rtl/sme_pager.sv",
  "rtl/sme_post.sv",
  "rtl/sme_projection.sv",
  "rtl/sme_record_out.sv",
  "rtl/sme_regs.sv",
  "rtl/sme_segmenter.sv",
  "rtl/sme_spectrum_out.sv",
  "rtl/sme_spike_table.sv",
  "rtl/sme_stall.sv",
  "rtl/sme_spare_cells.sv",
  "rtl/saluda_sme.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.259,
   "target_ns": 9.259
  },
  {
   "port": "fab_clk",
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
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "saluda_sme_tb",
  "files": [
   "model/sme_model.sv",
   "tb/saluda_sme_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=gaps",
   "+test=resets_alone",
   "+test=reset_length +seed=3",
   "+test=collisions",
   "+test=settings",
   "+test=spikes",
   "+test=fit_edges",
   "+test=framing",
   "+test=saturation"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sme_model.sv",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
