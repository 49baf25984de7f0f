{
  "top": "orford_txg",
  "files": [
    "rtl/txg_sync.v",
    "rtl/txg_clock_gate.v",
    "rtl/txg_sram_256x64.v",
    "rtl/txg_sram_128x64.v",
    "rtl/txg_sram_64x28.v",
    "rtl/txg_walker.v",
    "rtl/txg_ctx_inflight.v",
    "rtl/txg_ctx_cache.v",
    "rtl/txg_aes_sbox.v",
    "rtl/txg_aes_sbox_table.v",
    "rtl/txg_aes_unit.v",
    "rtl/txg_cipher.v",
    "rtl/txg_stitcher.v",
    "rtl/txg_ghash.v",
    "rtl/txg_tag_pack.v",
    "rtl/txg_tag_insert.v",
    "rtl/txg_ring_regs.v",
    "rtl/txg_ring_node.v",
    "rtl/orford_txg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rng_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rng_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orford_txg_tb",
    "files": [
      "tb/orford_txg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fragments",
      "+test=lanes",
      "+test=victims",
      "+test=keys",
      "+test=errors",
      "+test=resets",
      "+test=flush",
      "+test=limit",
      "+test=refill",
      "+test=fill_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/orford_txg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 7.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
