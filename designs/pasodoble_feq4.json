{
  "top": "pasodoble_feq",
  "files": [
    "rtl/feq_pkg.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux_test.sv",
    "rtl/east_skid.sv",
    "rtl/eq_buffer.sv",
    "rtl/eq_cmul.sv",
    "rtl/eq_ctrl.sv",
    "rtl/eq_interp.sv",
    "rtl/eq_pack.sv",
    "rtl/eq_unit.sv",
    "rtl/fft_addr.sv",
    "rtl/fft_bank.sv",
    "rtl/fft_bfly.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_ctrl.sv",
    "rtl/fft_twiddle.sv",
    "rtl/link_ctrl.sv",
    "rtl/phy_rx.sv",
    "rtl/ring_node.sv",
    "rtl/rst_sync.sv",
    "rtl/sched.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_buf.sv",
    "rtl/sync_2ff.sv",
    "rtl/win_ctx.sv",
    "rtl/wt_store.sv",
    "rtl/pasodoble_feq.sv"
  ],
  "inc": [],
  "defines": {
    "FEQ_STREAMS": 4
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.24,
      "target_ns": 1.24
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feq_tb",
    "files": [
      "tb/rflink_phy_pkg.sv",
      "tb/feq_tb_pkg.sv",
      "tb/feq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbsfn",
      "+test=weights",
      "+test=backpressure",
      "+test=overrun",
      "+test=fullscale",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=link",
      "+test=registers",
      "+test=stalls"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/feq/fft.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rflink_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
