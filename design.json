{
  "top": "sru",
  "files": [
    "rtl/sru.v",
    "rtl/sru_allocator.v",
    "rtl/sru_apb.v",
    "rtl/sru_backend.v",
    "rtl/sru_bank.v",
    "rtl/sru_banks.v",
    "rtl/sru_bist_collar.v",
    "rtl/sru_chunk_ctrl.v",
    "rtl/sru_clock_gate.v",
    "rtl/sru_config_link.v",
    "rtl/sru_csr_output.v",
    "rtl/sru_degree.v",
    "rtl/sru_degree_ram.v",
    "rtl/sru_edge_input.v",
    "rtl/sru_edge_ram.v",
    "rtl/sru_hash.v",
    "rtl/sru_hash_ram.v",
    "rtl/sru_lane.v",
    "rtl/sru_lanes.v",
    "rtl/sru_lookup.v",
    "rtl/sru_mbist.v",
    "rtl/sru_node_collector.v",
    "rtl/sru_node_half.v",
    "rtl/sru_pair_queue.v",
    "rtl/sru_reassembly.v",
    "rtl/sru_reset_sync.v",
    "rtl/sru_scatter.v",
    "rtl/sru_sync.v",
    "rtl/sru_tap.v"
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
      "tb/sru_tb_pkg.sv",
      "tb/sru_tap_model.sv",
      "tb/sru_tb.sv"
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