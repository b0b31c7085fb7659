{
  "top": "oviedo_tsb",
  "files": [
    "rtl/tsb_pkg.sv",
    "rtl/tsb_sync.sv",
    "rtl/tsb_reset_sync.sv",
    "rtl/tsb_clock_gate.sv",
    "rtl/tsb_fifo.sv",
    "rtl/tsb_lane_fifo.sv",
    "rtl/tsb_staging_buffer.sv",
    "rtl/tsb_cluster_builder.sv",
    "rtl/tsb_cluster_list.sv",
    "rtl/tsb_crossing_loader.sv",
    "rtl/tsb_pair_scheduler.sv",
    "rtl/tsb_radix4_digits.sv",
    "rtl/tsb_partial_product.sv",
    "rtl/tsb_doublet_lane.sv",
    "rtl/tsb_front.sv",
    "rtl/tsb_vote_crossbar.sv",
    "rtl/tsb_vote_queue.sv",
    "rtl/tsb_fire_rule.sv",
    "rtl/tsb_bank_memory.sv",
    "rtl/tsb_vote_bank.sv",
    "rtl/tsb_stub_collector.sv",
    "rtl/tsb_voter.sv",
    "rtl/tsb_ahb_slave.sv",
    "rtl/tsb_register_file.sv",
    "rtl/oviedo_tsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.13,
      "target_ns": 7.13
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "oviedo_tsb_tb",
    "files": [
      "model/tsb_model_pkg.sv",
      "tb/tsb_traffic_pkg.sv",
      "tb/oviedo_tsb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=drift +seed=3",
      "+test=stall +seed=4",
      "+test=scrub +seed=5",
      "+test=directed +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_bus +seed=8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2",
      "+test=ahb +seed=10",
      "+test=groups +seed=11",
      "+test=edges +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oviedo_tsb.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
