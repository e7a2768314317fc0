{
  "top": "sru",
  "files": [
    "build/eco/src/rtl/sru.v",
    "build/eco/src/rtl/sru_allocator.v",
    "build/eco/src/rtl/sru_apb.v",
    "build/eco/src/rtl/sru_backend.v",
    "build/eco/src/rtl/sru_bank.v",
    "build/eco/src/rtl/sru_banks.v",
    "build/eco/src/rtl/sru_bist_collar.v",
    "build/eco/src/rtl/sru_chunk_ctrl.v",
    "build/eco/src/rtl/sru_clock_gate.v",
    "build/eco/src/rtl/sru_config_link.v",
    "build/eco/src/rtl/sru_csr_output.v",
    "build/eco/src/rtl/sru_degree.v",
    "build/eco/src/rtl/sru_degree_ram.v",
    "build/eco/src/rtl/sru_edge_input.v",
    "build/eco/src/rtl/sru_edge_ram.v",
    "build/eco/src/rtl/sru_hash.v",
    "build/eco/src/rtl/sru_hash_ram.v",
    "build/eco/src/rtl/sru_lane.v",
    "build/eco/src/rtl/sru_lanes.v",
    "build/eco/src/rtl/sru_lookup.v",
    "build/eco/src/rtl/sru_mbist.v",
    "build/eco/src/rtl/sru_node_collector.v",
    "build/eco/src/rtl/sru_node_half.v",
    "build/eco/src/rtl/sru_pair_queue.v",
    "build/eco/src/rtl/sru_reassembly.v",
    "build/eco/src/rtl/sru_reset_sync.v",
    "build/eco/src/rtl/sru_scatter.v",
    "build/eco/src/rtl/sru_sync.v",
    "build/eco/src/rtl/sru_tap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "build/eco/src/tb/sru_tb_pkg.sv",
      "build/eco/src/tb/sru_tap_model.sv",
      "build/eco/src/tb/sru_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput",
      "+test=power_virus",
      "+test=mbist +stuck_macro=u_staging_ram,u_csr_ram +stuck_bit=30 +stuck_from_ns=35000",
      "+test=tap",
      "+test=apb",
      "+test=resets",
      "+test=limits",
      "+test=hazards",
      "+test=backpressure",
      "+test=bist_abort +stuck_macro=u_hash_ram,u_degree_ram +stuck_bit=60",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_ids_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
