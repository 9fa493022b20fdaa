{
  "top": "griffon_csd",
  "files": [
    "rtl/griffon_pkg.sv",
    "rtl/search_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/fe_ingress.sv",
    "rtl/grid.sv",
    "rtl/grid_reader.sv",
    "rtl/griffon_csd.sv",
    "rtl/history_step.sv",
    "rtl/hyp_lane.sv",
    "rtl/ingest_writer.sv",
    "rtl/mask_builder.sv",
    "rtl/metric_cluster.sv",
    "rtl/metric_store.sv",
    "rtl/metric_unit.sv",
    "rtl/nr_report_step.sv",
    "rtl/output_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/search_ctrl.sv",
    "rtl/seed_engine.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fe",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "griffon_tb",
    "files": [
      "tb/ready_source.sv",
      "tb/stream_monitor.sv",
      "tb/griffon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=smoke +fe_period_ns=0.8",
      "+test=config_order +fe_period_ns=0.8",
      "+test=malformed +fe_period_ns=0.8",
      "+test=mbsfn +fe_period_ns=0.8",
      "+test=nr_many +fe_period_ns=0.8",
      "+test=mask_loop +fe_period_ns=0.8",
      "+test=odd_lanes +fe_period_ns=0.8",
      "+test=east_stalls +seed=3 +fe_period_ns=0.8",
      "+test=core_reset +seed=4 +fe_period_ns=0.8",
      "+test=fe_reset +seed=5 +fe_period_ns=0.8",
      "+test=reset_min +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subframe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
