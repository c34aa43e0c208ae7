{
  "top": "spmv_engine",
  "files": [
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/direction.sv",
    "rtl/distributor.sv",
    "rtl/egress.sv",
    "rtl/fetch.sv",
    "rtl/frontier.sv",
    "rtl/gather.sv",
    "rtl/ingress.sv",
    "rtl/partition_link.sv",
    "rtl/spmv_engine.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/step_control.sv",
    "rtl/synchroniser.sv",
    "rtl/spmv_partition.sv",
    "rtl/lane.sv",
    "rtl/update_queue.sv",
    "rtl/accumulator_bank.sv",
    "rtl/sweep.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spmv_tb",
    "files": [
      "tb/spmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=random_order",
      "+test=degrees",
      "+test=push",
      "+test=barrier",
      "+test=semirings",
      "+test=bfs",
      "+test=reset_short",
      "+test=reset_long",
      "+test=packet_wait",
      "+test=test_mode",
      "+test=barrier +check=push_fetch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "spmv_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/spmv_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pull_edges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a hybrid accelerator based on BFS and FPGA-CPU"
    ]
  }
}
