{
  "top": "athabasca",
  "files": [
    "rtl/athabasca_pkg.sv",
    "rtl/launch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/find_first_set.sv",
    "rtl/allocator.sv",
    "rtl/ingress_port.sv",
    "rtl/ingress_pick.sv",
    "rtl/payload_store.sv",
    "rtl/spill_path.sv",
    "rtl/bank_arbiter.sv",
    "rtl/credit_fifo.sv",
    "rtl/release_table.sv",
    "rtl/launch_queue.sv",
    "rtl/launch_head.sv",
    "rtl/launch_stream.sv",
    "rtl/staged_stream.sv",
    "rtl/launch_expander.sv",
    "rtl/apb_regs.sv",
    "rtl/tex_pipe.sv",
    "rtl/athabasca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "athabasca_tb",
    "files": [
      "tb/athabasca_tb_pkg.sv",
      "tb/task_source.sv",
      "tb/launch_monitor.sv",
      "tb/l2_memory.sv",
      "tb/apb_master.sv",
      "tb/athabasca_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_spill +seed=1",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=axi_errors",
      "+test=edge_sizes",
      "+test=full_store",
      "+test=spill_toggle",
      "+test=model_cases",
      "+test=fairness",
      "+test=release_latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/athabasca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/athabasca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_task",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
