{
  "top": "orford_txg",
  "files": [
    "build/eco/src/rtl/txg_sync.v",
    "build/eco/src/rtl/txg_clock_gate.v",
    "build/eco/src/rtl/txg_sram_256x64.v",
    "build/eco/src/rtl/txg_sram_128x64.v",
    "build/eco/src/rtl/txg_sram_64x28.v",
    "build/eco/src/rtl/txg_walker.v",
    "build/eco/src/rtl/txg_ctx_inflight.v",
    "build/eco/src/rtl/txg_ctx_cache.v",
    "build/eco/src/rtl/txg_aes_sbox.v",
    "build/eco/src/rtl/txg_aes_sbox_table.v",
    "build/eco/src/rtl/txg_aes_unit.v",
    "build/eco/src/rtl/txg_cipher.v",
    "build/eco/src/rtl/txg_stitcher.v",
    "build/eco/src/rtl/txg_ghash.v",
    "build/eco/src/rtl/txg_tag_pack.v",
    "build/eco/src/rtl/txg_tag_insert.v",
    "build/eco/src/rtl/txg_ring_regs.v",
    "build/eco/src/rtl/txg_ring_node.v",
    "build/eco/src/rtl/orford_txg.v"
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
      "build/eco/src/tb/orford_txg_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
      "+test=limit"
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
    "config": "flow/functional_eco.mk",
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
