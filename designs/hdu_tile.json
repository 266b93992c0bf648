{
  "top": "hdu_tile",
  "files": [
    "rtl/hdu_pkg.sv",
    "rtl/hdu_clock_gate.sv",
    "rtl/hdu_route_table.sv",
    "rtl/hdu_call_assembly.sv",
    "rtl/hdu_core_arbiter.sv",
    "rtl/hdu_call_table.sv",
    "rtl/hdu_writeback.sv",
    "rtl/hdu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "table_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "hdu_tb",
    "files": [
      "rtl/hdu_allocator.sv",
      "rtl/hdu_clock_divider.sv",
      "rtl/hdu_column_register.sv",
      "rtl/hdu_event_counters.sv",
      "rtl/hdu_output_fifo.sv",
      "rtl/hdu_register_file.sv",
      "rtl/hdu_request_lane.sv",
      "rtl/hdu_reset_control.sv",
      "rtl/hdu_return_lane.sv",
      "rtl/hdu_synchronizer.sv",
      "rtl/hdu_top.sv",
      "tests/hdu_accelerator_model.sv",
      "tests/hdu_core_model.sv",
      "tests/hdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/routes.memh",
      "tests/cases/calls.memh"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=vectors",
      "+test=backpressure",
      "+test=timeout",
      "+test=credit",
      "+test=stall",
      "+test=starvation",
      "+test=axireset +seed=4 +first=axil_aresetn +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets +seed=19 +first=rst_n +verilator+rand+reset+2 +verilator+seed+3",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdu_tile.mk",
    "sdc": [
      "constraints/hdu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
