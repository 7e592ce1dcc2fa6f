{
  "top": "exu_lane",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/exu_alu.sv",
    "rtl/exu_clock_gate.sv",
    "rtl/exu_div.sv",
    "rtl/exu_fadd.sv",
    "rtl/exu_fmul.sv",
    "rtl/exu_fp_borrow_check.sv",
    "rtl/exu_fp_lzc.sv",
    "rtl/exu_fp_mod_rows.sv",
    "rtl/exu_fp_mod_tree.sv",
    "rtl/exu_fp_operand_check.sv",
    "rtl/exu_fp_res_check.sv",
    "rtl/exu_fp_res_sum.sv",
    "rtl/exu_fp_residue.sv",
    "rtl/exu_lane.sv",
    "rtl/exu_lane_wb.sv",
    "rtl/exu_mul.sv",
    "rtl/exu_rf_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "exu_tb",
    "files": [
      "rtl/exu_cfg_shadow.sv",
      "rtl/exu_cluster.sv",
      "rtl/exu_err.sv",
      "rtl/exu_lsu.sv",
      "rtl/exu_lsu_load.sv",
      "rtl/exu_lsu_store.sv",
      "rtl/exu_refill.sv",
      "rtl/exu_reset_sync.sv",
      "rtl/exu_ring.sv",
      "rtl/exu_ring_node.sv",
      "rtl/exu_seq.sv",
      "rtl/exu_seq_decode.sv",
      "rtl/exu_sleep.sv",
      "rtl/exu_sync.sv",
      "model/exu_fault_pkg.sv",
      "model/fakeregfile_32x46.sv",
      "model/ICGx1_ASAP7_75t_R.sv",
      "model/exu_ref_pkg.sv",
      "build/src/tb/exu_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "instance": "dut.g_lane[0].u_lane",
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
  "model": "model/exu_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/exu_lane/func.sdc"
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
