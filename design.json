{
  "top": "kamsack_lpm",
  "files": [
    "rtl/lpm_clock_gate.v",
    "rtl/lpm_sram.v",
    "rtl/lpm_rank.v",
    "rtl/lpm_secded_syndrome.v",
    "rtl/lpm_secded_correct.v",
    "rtl/lpm_level.v",
    "rtl/lpm_slice.v",
    "rtl/lpm_sync.v",
    "rtl/lpm_reset_sync.v",
    "rtl/lpm_reset_bridge.v",
    "rtl/lpm_count_bridge.v",
    "rtl/lpm_secded_encode.v",
    "rtl/lpm_write_fifo.v",
    "rtl/lpm_ahb_slave.v",
    "rtl/lpm_ingress.v",
    "rtl/lpm_egress.v",
    "rtl/kamsack_lpm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lookup_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "lookup_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kamsack_lpm_tb",
    "files": [
      "tb/kamsack_lpm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/release_1_2/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +expect=tests/cases/release_1_2/",
      "+test=nibble +expect=tests/cases/release_1_2/",
      "+test=alternate +expect=tests/cases/release_1_2/",
      "+test=swap +expect=tests/cases/release_1_2/",
      "+test=fifo_full +expect=tests/cases/release_1_2/",
      "+test=lookup_reset +expect=tests/cases/release_1_2/",
      "+test=fabric_reset +expect=tests/cases/release_1_2/",
      "+test=rewrite +expect=tests/cases/release_1_2/",
      "+test=errors +expect=tests/cases/release_1_2/",
      "+test=registers +expect=tests/cases/release_1_2/",
      "+test=bursts +expect=tests/cases/release_1_2/",
      "+test=saturation +expect=tests/cases/release_1_2/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64",
    "lpm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kamsack_lpm/config.mk",
    "sdc": [
      "constraints/kamsack_lpm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-based Router Virtualization: A Power Perspective"
    ]
  }
}
