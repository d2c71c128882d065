{
  "top": "hms_tile",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/fab_stage.sv",
    "rtl/mem_2p_128x64.sv",
    "rtl/mem_sp_256x128.sv",
    "rtl/mem_sp_256x64.sv",
    "rtl/bank_lane.sv",
    "rtl/booth_multiplier.sv",
    "rtl/compound_adder.sv",
    "rtl/leading_zero_count.sv",
    "rtl/magnitude_compare.sv",
    "rtl/fma_pipe.sv",
    "rtl/recip_unit.sv",
    "rtl/rsqrt_seed_rom.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/lane_rom.sv",
    "rtl/lane_rf.sv",
    "rtl/lane_ctrl.sv",
    "rtl/solver_lane.sv",
    "rtl/cv_eval.sv",
    "rtl/coefficient_buffer.sv",
    "rtl/chan_load.sv",
    "rtl/compl_unit.sv",
    "rtl/cond_unit.sv",
    "rtl/chan_seq.sv",
    "rtl/chan_store.sv",
    "rtl/cmd_ingress.sv",
    "rtl/prs_egress.sv",
    "rtl/host_port.sv",
    "rtl/axil_slave.sv",
    "rtl/hms_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hms_tile_tb",
    "files": [
      "tb/fabric_check.sv",
      "tb/hms_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=edge",
      "+test=backpressure",
      "+test=host",
      "+test=fabric",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=reset_lengths",
      "+test=replay",
      "+test=curve_rewrite"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
