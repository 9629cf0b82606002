{
  "top": "kittiwake_trq",
  "files": [
    "rtl/ktrq_pkg.sv",
    "rtl/ktrq_clock_gate.sv",
    "rtl/ktrq_tlb_ram.sv",
    "rtl/ktrq_request_in.sv",
    "rtl/ktrq_lookup.sv",
    "rtl/ktrq_config.sv",
    "rtl/ktrq_response_arbiter.sv",
    "rtl/ktrq_miss_queue.sv",
    "rtl/ktrq_group_table.sv",
    "rtl/ktrq_walk_port.sv",
    "rtl/ktrq_fill_in.sv",
    "rtl/ktrq_age_matrix.sv",
    "rtl/ktrq_pending_buffer.sv",
    "rtl/ktrq_drain.sv",
    "rtl/kittiwake_trq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kittiwake_trq_tb",
    "files": [
      "tb/ktrq_tb_pkg.sv",
      "tb/ktrq_ref_model.sv",
      "tb/ktrq_walker.sv",
      "tb/kittiwake_trq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=credits",
      "+test=backpressure",
      "+test=fills",
      "+test=invalidate",
      "+test=config",
      "+test=bank",
      "+test=reset",
      "+test=age",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ktrq_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kittiwake_trq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Energy-Efficient Instruction Scheduler Design with Two-Level Shelving and Adaptive Banking"
    ]
  }
}