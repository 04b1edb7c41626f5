{
  "top": "oban_simd",
  "files": [
    "rtl/common/oban_clock_gate.sv",
    "rtl/simd/oban_simd_pkg.sv",
    "rtl/simd/oban_vrf_bank.sv",
    "rtl/simd/oban_vrf.sv",
    "rtl/simd/oban_simd_collector.sv",
    "rtl/simd/oban_simd_collectors.sv",
    "rtl/simd/oban_simd_arbiter.sv",
    "rtl/simd/oban_simd_opqueue.sv",
    "rtl/simd/oban_simd_stream.sv",
    "rtl/simd/oban_simd_streams.sv",
    "rtl/simd/oban_simd_compare.sv",
    "rtl/simd/oban_simd_lane.sv",
    "rtl/simd/oban_simd_execute.sv",
    "rtl/simd/oban_simd_lanemask.sv",
    "rtl/simd/oban_simd_writeq.sv",
    "rtl/simd/oban_simd_config.sv",
    "rtl/simd/oban_simd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oban_cu_tb",
    "files": [
      "rtl/cu/oban_cu_arith.sv",
      "rtl/cu/oban_srf.sv",
      "rtl/cu/oban_cu_reset.sv",
      "rtl/cu/oban_cu_op_in.sv",
      "rtl/cu/oban_cu_book.sv",
      "rtl/cu/oban_cu_seq.sv",
      "rtl/cu/oban_cu_ld.sv",
      "rtl/cu/oban_cu_wb.sv",
      "rtl/cu/oban_cu_xbar.sv",
      "rtl/cu/oban_cu_reducer.sv",
      "rtl/cu/oban_cu_branch.sv",
      "rtl/cu/oban_cu_br_out.sv",
      "rtl/cu/oban_cu_cfg.sv",
      "rtl/cu/oban_cu_store.sv",
      "rtl/cu/oban_cu.sv",
      "tb/oban_cu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_simd0",
    "plusargs": [
      "+test=workload",
      "+test=latency,transfer_latency,backlog,backlog_xlane",
      "+test=store_order",
      "+test=lane_mask",
      "+test=reset,reset_load",
      "+test=backpressure,store_held",
      "+test=loads,load_order,load_war,write_queue",
      "+test=crossbar,crossbar_held,xlane_waits",
      "+test=reductions",
      "+test=config",
      "+test=conflicts,queue_order,store_conflict,store_forward,store_pass3,store_compare_pace,store_compare_terms",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oban_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oban_simd.mk",
    "sdc": [
      "constraints/oban_simd/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The AMD GCN Architecture: A Crash Course, Part 3 and Part 4"
    ]
  }
}
