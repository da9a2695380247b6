{
  "top": "det_top",
  "files": [
    "rtl/common/det_clock_gate.sv",
    "rtl/common/det_sync.sv",
    "rtl/common/det_clamp.sv",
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
    "rtl/lane/det_sram_64x256.sv",
    "rtl/top/det_chan_router.sv",
    "rtl/top/det_config.sv",
    "rtl/top/det_distributor.sv",
    "rtl/top/det_fe_fifo.sv",
    "rtl/top/det_link_pipe.sv",
    "rtl/top/det_link_slice.sv",
    "rtl/top/det_llr_port.sv",
    "rtl/top/det_llr_stage.sv",
    "rtl/top/det_power_ctrl.sv",
    "rtl/top/det_re_walker.sv",
    "rtl/top/det_reset_ctrl.sv",
    "rtl/top/det_soft_axis.sv",
    "rtl/top/det_soft_maker.sv",
    "rtl/top/det_soft_router.sv",
    "rtl/top/det_south_clamp.sv",
    "rtl/top/det_top.sv",
    "rtl/top/det_work_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_fe",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "det_top_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/det_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=modulations",
      "+test=arithmetic",
      "+test=backpressure",
      "+test=resets",
      "+test=power",
      "+test=channel_ahead",
      "+test=config",
      "+test=definition"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "det_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_top/config.mk",
    "sdc": [
      "constraints/det_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kre",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
