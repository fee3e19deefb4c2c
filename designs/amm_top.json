{
  "top": "amm_top",
  "files": [
    "rtl/amm_sync.sv",
    "rtl/amm_reset_sync.sv",
    "rtl/amm_clock_gate.sv",
    "rtl/amm_ram_256x128.sv",
    "rtl/amm_regfile_128x64.sv",
    "rtl/amm_slice_input.sv",
    "rtl/amm_region_table.sv",
    "rtl/amm_region_match.sv",
    "rtl/amm_window_state.sv",
    "rtl/amm_atomic_tracker.sv",
    "rtl/amm_park_queue.sv",
    "rtl/amm_release_engine.sv",
    "rtl/amm_slice_output.sv",
    "rtl/amm_slice_regs.sv",
    "rtl/amm_slice.sv",
    "rtl/amm_ingress_port.sv",
    "rtl/amm_request_xbar.sv",
    "rtl/amm_completion_port.sv",
    "rtl/amm_completion_xbar.sv",
    "rtl/amm_dispatch_xbar.sv",
    "rtl/amm_reg_port.sv",
    "rtl/amm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "amm_tb",
    "files": [
      "tb/amm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/order.hex",
      "tests/cases/errors.hex",
      "tests/cases/full.hex",
      "tests/cases/registers.hex",
      "tests/cases/slices.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=one_slice +seed=3",
      "+test=order +seed=4",
      "+test=errors +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=min_resets +seed=8",
      "+test=full +seed=9",
      "+test=registers +seed=10",
      "+test=slices +seed=11",
      "+test=dispatch_stall +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "amm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amm_top/config.mk",
    "sdc": [
      "constraints/amm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
