{
 "top": "pme_top",
 "files": [
  "rtl/pme_pkg.sv",
  "rtl/pme_sram_256x64.sv",
  "rtl/pme_sram_64x256.sv",
  "rtl/pme_lane_sequencer.sv",
  "rtl/pme_lane_candidate.sv",
  "rtl/pme_lane_hash.sv",
  "rtl/pme_lane_window.sv",
  "rtl/pme_lane_align.sv",
  "rtl/pme_lane_reference.sv",
  "rtl/pme_lane_sad.sv",
  "rtl/pme_lane_select.sv",
  "rtl/pme_lane_winner.sv",
  "rtl/pme_lane.sv",
  "rtl/pme_sram_256x256.sv",
  "rtl/pme_clock_gate.sv",
  "rtl/pme_reset_sync.sv",
  "rtl/pme_bit_sync.sv",
  "rtl/pme_top_clocks.sv",
  "rtl/pme_top_reg_port.sv",
  "rtl/pme_top_registers.sv",
  "rtl/pme_top_sequencer.sv",
  "rtl/pme_top_stream_in.sv",
  "rtl/pme_top_field_channel.sv",
  "rtl/pme_top_field_neighbour.sv",
  "rtl/pme_top_field_readout.sv",
  "rtl/pme_top_field.sv",
  "rtl/pme_top_stream_out.sv",
  "rtl/pme_top_handoff.sv",
  "rtl/pme_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_reg",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pme_tb",
  "files": [
   "tb/pme_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=stall",
   "+test=ties",
   "+test=saturate",
   "+test=framing",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=random +seed=3",
   "+test=edges"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pme_model.py",
 "macros": [
  "pme_lane",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pme_top_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pass_mpixel_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Perfect Hashing in FPGA (Matušová), Appendix A"
  ]
 }
}