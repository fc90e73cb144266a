{
  "top": "hj_top",
  "files": [
    "rtl/hj_sync.v",
    "rtl/hj_reset_sync.v",
    "rtl/hj_clock_gate.v",
    "rtl/hj_lockup.v",
    "rtl/hj_h3_hash.v",
    "rtl/hj_seed_regs.v",
    "rtl/hj_stash.v",
    "rtl/hj_hit_merge.v",
    "rtl/hj_sram_way.v",
    "rtl/hj_bist.v",
    "rtl/hj_insert.v",
    "rtl/hj_slice.v",
    "rtl/hj_handshake_sender.v",
    "rtl/hj_handshake_receiver.v",
    "rtl/hj_ingress.v",
    "rtl/hj_build_bcast.v",
    "rtl/hj_egress.v",
    "rtl/hj_core_ctrl.v",
    "rtl/hj_counters.v",
    "rtl/hj_ahb_regs.v",
    "rtl/hj_tap.v",
    "rtl/hj_bist_ctrl.v",
    "rtl/hj_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hj_tb",
    "files": [
      "tb/hj_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=build",
      "+test=duplicate",
      "+test=phase",
      "+test=ahb",
      "+test=seeds",
      "+test=tap",
      "+test=bist_fail +stuck_macro=u_slice_5.g_way_3 +stuck_bit=17 +stuck_value=1 +stuck_word=77 +second_stuck_macro=u_slice_6 +second_stuck_bit=40 +second_stuck_value=0 +second_stuck_until_ns=5000",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=reset_all"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hj_model.py",
  "macros": [
    "fakeram_256x64",
    "hj_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hj_top/config.mk",
    "sdc": [
      "constraints/hj_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}