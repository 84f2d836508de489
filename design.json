{
  "top": "orthoclase_sed",
  "files": [
    "rtl/sed_pkg.sv",
    "rtl/clock_enable_hold.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/csr.sv",
    "rtl/dispatcher.sv",
    "rtl/error_queue.sv",
    "rtl/lane.sv",
    "rtl/lane_mpeg2.sv",
    "rtl/lane_vc1.sv",
    "rtl/lane_window.sv",
    "rtl/map_bank.sv",
    "rtl/map_crossbar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mpeg2_cbp_table.sv",
    "rtl/mpeg2_dc_size_table.sv",
    "rtl/mpeg2_dct_table.sv",
    "rtl/mpeg2_mb_type_table.sv",
    "rtl/mpeg2_mbai_table.sv",
    "rtl/mpeg2_motion_table.sv",
    "rtl/orthoclase_sed.sv",
    "rtl/reg_port.sv",
    "rtl/report_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/scanner.sv",
    "rtl/slice_fifo.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_port.sv",
    "rtl/state_store.sv",
    "rtl/sync_bit.sv",
    "rtl/vc1_ac_table.sv",
    "rtl/vc1_bitplane.sv",
    "rtl/vc1_cbpcy_inter_table.sv",
    "rtl/vc1_cbpcy_table.sv",
    "rtl/vc1_dc_table.sv",
    "rtl/vc1_mvdata_table.sv",
    "rtl/vc1_norm6_table.sv",
    "rtl/vc1_subblkpat_table.sv",
    "rtl/vc1_ttblk_table.sv",
    "rtl/vc1_ttmb_table.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orthoclase_sed_tb",
    "files": [
      "tb/orthoclase_sed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +sram_fault_a=3FF",
      "+test=errors_mpeg2",
      "+test=errors_vc1",
      "+test=ordering",
      "+test=reset_core +seed=2",
      "+test=reset_reg +seed=3",
      "+test=reset_both +seed=4",
      "+test=bist",
      "+test=backpressure +seed=5",
      "+test=registers",
      "+test=tables"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sed_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_es_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
