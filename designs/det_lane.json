{
  "top": "det_lane",
  "files": [
    "rtl/common/det_clock_gate.sv",
    "rtl/lane/det_beat_queue.sv",
    "rtl/lane/det_channel_store.sv",
    "rtl/lane/det_complex_multiply.sv",
    "rtl/lane/det_demap_llr.sv",
    "rtl/lane/det_demapper.sv",
    "rtl/lane/det_ingress.sv",
    "rtl/lane/det_lane.sv",
    "rtl/lane/det_leading_zeros.sv",
    "rtl/lane/det_llr_reorder.sv",
    "rtl/lane/det_mac_cell.sv",
    "rtl/lane/det_re_feeder.sv",
    "rtl/lane/det_recip.sv",
    "rtl/lane/det_recip_seed.sv",
    "rtl/lane/det_schedule.sv",
    "rtl/lane/det_sequencer.sv",
    "rtl/lane/det_solver.sv",
    "rtl/lane/det_solver_output.sv",
    "rtl/lane/det_sram_256x64.sv",
    "rtl/lane/det_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "det_lane_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/det_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=passes",
      "+test=partial",
      "+test=backpressure",
      "+test=reset",
      "+test=channel_ahead",
      "+test=idle",
      "+test=arithmetic",
      "+test=stops",
      "+test=trickle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_lane/config.mk",
    "sdc": [
      "constraints/det_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
