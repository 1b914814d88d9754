{
  "top": "oit_bank",
  "files": [
    "build/eco/eco1/tree/rtl/oit_pkg.sv",
    "build/eco/eco1/tree/rtl/oit_clock_gate.sv",
    "build/eco/eco1/tree/rtl/oit_sram_heads.sv",
    "build/eco/eco1/tree/rtl/oit_sram_node.sv",
    "build/eco/eco1/tree/rtl/oit_sram_color.sv",
    "build/eco/eco1/tree/rtl/oit_bank_queue.sv",
    "build/eco/eco1/tree/rtl/oit_append.sv",
    "build/eco/eco1/tree/rtl/oit_walker.sv",
    "build/eco/eco1/tree/rtl/oit_gather.sv",
    "build/eco/eco1/tree/rtl/oit_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oit_resolver_tb",
    "files": [
      "build/eco/eco1/tree/rtl/oit_over.sv",
      "build/eco/eco1/tree/rtl/oit_blend.sv",
      "build/eco/eco1/tree/rtl/oit_compare_exchange.sv",
      "build/eco/eco1/tree/rtl/oit_bitonic.sv",
      "build/eco/eco1/tree/rtl/oit_sort_input.sv",
      "build/eco/eco1/tree/rtl/oit_sort.sv",
      "build/eco/eco1/tree/rtl/oit_sync.sv",
      "build/eco/eco1/tree/rtl/oit_reset_sync.sv",
      "build/eco/eco1/tree/rtl/oit_input.sv",
      "build/eco/eco1/tree/rtl/oit_tile_seq.sv",
      "build/eco/eco1/tree/rtl/oit_regs.sv",
      "build/eco/eco1/tree/rtl/oit_bridge_core.sv",
      "build/eco/eco1/tree/rtl/oit_ring_node.sv",
      "build/eco/eco1/tree/rtl/oit_return.sv",
      "build/eco/eco1/tree/rtl/oit_pixel_out.sv",
      "build/eco/eco1/tree/rtl/oit_resolver.sv",
      "build/eco/eco1/tree/tb/oit_scoreboard_pkg.sv",
      "build/eco/eco1/tree/tb/oit_resolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/eco1/tree/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +cases=build/eco/eco1/tree/tests/cases",
      "+test=random +seed=1 +cases=build/eco/eco1/tree/tests/cases",
      "+test=random +seed=2 +cases=build/eco/eco1/tree/tests/cases",
      "+test=hazard +cases=build/eco/eco1/tree/tests/cases",
      "+test=limits +cases=build/eco/eco1/tree/tests/cases",
      "+test=lane_error +cases=build/eco/eco1/tree/tests/cases",
      "+test=ring +cases=build/eco/eco1/tree/tests/cases",
      "+test=reset_alone +cases=build/eco/eco1/tree/tests/cases",
      "+test=reset_both +seed=4 +cases=build/eco/eco1/tree/tests/cases",
      "+test=reset_bridge +seed=3 +cases=build/eco/eco1/tree/tests/cases",
      "+test=short_after_long +cases=build/eco/eco1/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/eco1/tree/model/oit_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oit_bank/config.mk",
    "sdc": [
      "build/eco/eco1/tree/flow/sdc/oit_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
