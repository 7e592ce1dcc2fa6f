{
  "top": "exu_cluster",
  "files": [
    "build/src/rtl/exu_pkg.sv",
    "build/src/rtl/exu_alu.sv",
    "build/src/rtl/exu_clock_gate.sv",
    "build/src/rtl/exu_div.sv",
    "build/src/rtl/exu_fadd.sv",
    "build/src/rtl/exu_fmul.sv",
    "build/src/rtl/exu_fp_borrow_check.sv",
    "build/src/rtl/exu_fp_lzc.sv",
    "build/src/rtl/exu_fp_mod_rows.sv",
    "build/src/rtl/exu_fp_mod_tree.sv",
    "build/src/rtl/exu_fp_operand_check.sv",
    "build/src/rtl/exu_fp_res_check.sv",
    "build/src/rtl/exu_fp_res_sum.sv",
    "build/src/rtl/exu_fp_residue.sv",
    "build/src/rtl/exu_lane.sv",
    "build/src/rtl/exu_lane_wb.sv",
    "build/src/rtl/exu_mul.sv",
    "build/src/rtl/exu_rf_sram.sv",
    "build/src/rtl/exu_cfg_shadow.sv",
    "build/src/rtl/exu_cluster.sv",
    "build/src/rtl/exu_err.sv",
    "build/src/rtl/exu_lsu.sv",
    "build/src/rtl/exu_lsu_load.sv",
    "build/src/rtl/exu_lsu_store.sv",
    "build/src/rtl/exu_refill.sv",
    "build/src/rtl/exu_reset_sync.sv",
    "build/src/rtl/exu_ring.sv",
    "build/src/rtl/exu_ring_node.sv",
    "build/src/rtl/exu_seq.sv",
    "build/src/rtl/exu_seq_decode.sv",
    "build/src/rtl/exu_sleep.sv",
    "build/src/rtl/exu_sync.sv"
  ],
  "inc": [],
  "defines": {
    "EXU_LANES": "4"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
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
    "top": "exu_tb",
    "files": [
      "build/src/model/exu_fault_pkg.sv",
      "build/src/model/fakeregfile_32x46.sv",
      "build/src/model/ICGx1_ASAP7_75t_R.sv",
      "build/src/model/exu_ref_pkg.sv",
      "build/exu_cluster_x4/src/tb/exu_tb.sv"
    ],
    "inc": [
      "build/exu_cluster_x4/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=faults",
      "+test=sleep",
      "+test=ring",
      "+test=resets",
      "+test=links",
      "+test=link_flush",
      "+test=sleep_image",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src/model/exu_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "exu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/exu_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
