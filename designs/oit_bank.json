{
  "top": "oit_bank",
  "files": [
    "rtl/oit_pkg.sv",
    "rtl/oit_clock_gate.sv",
    "rtl/oit_sram_heads.sv",
    "rtl/oit_sram_node.sv",
    "rtl/oit_sram_color.sv",
    "rtl/oit_bank_queue.sv",
    "rtl/oit_append.sv",
    "rtl/oit_walker.sv",
    "rtl/oit_gather.sv",
    "rtl/oit_bank.sv"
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
      "rtl/oit_over.sv",
      "rtl/oit_blend.sv",
      "rtl/oit_compare_exchange.sv",
      "rtl/oit_bitonic.sv",
      "rtl/oit_sort_input.sv",
      "rtl/oit_sort.sv",
      "rtl/oit_sync.sv",
      "rtl/oit_reset_sync.sv",
      "rtl/oit_input.sv",
      "rtl/oit_tile_seq.sv",
      "rtl/oit_regs.sv",
      "rtl/oit_bridge_core.sv",
      "rtl/oit_ring_node.sv",
      "rtl/oit_return.sv",
      "rtl/oit_pixel_out.sv",
      "rtl/oit_resolver.sv",
      "tb/oit_scoreboard_pkg.sv",
      "tb/oit_resolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard",
      "+test=limits",
      "+test=lane_error",
      "+test=ring",
      "+test=reset_alone",
      "+test=reset_both +seed=4",
      "+test=reset_bridge +seed=3",
      "+test=short_after_long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oit_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oit_bank/config.mk",
    "sdc": [
      "flow/sdc/oit_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
