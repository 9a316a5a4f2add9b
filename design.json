{
  "top": "itchen_frl",
  "files": [
    "rtl/itchen_frl_pkg.sv",
    "rtl/wrappers/sync_bits.sv",
    "rtl/wrappers/reset_sync.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/root_clock_mux.sv",
    "rtl/wrappers/core_clock_mux.sv",
    "rtl/wrappers/chunk_ram.sv",
    "rtl/wrappers/lane_ram.sv",
    "rtl/itchen_clocks.sv",
    "rtl/itchen_ring.sv",
    "rtl/itchen_ingest_config.sv",
    "rtl/itchen_ingest_packer.sv",
    "rtl/itchen_ingest_tracker.sv",
    "rtl/itchen_ingest_queue.sv",
    "rtl/itchen_ingest.sv",
    "rtl/itchen_chunk_buffer.sv",
    "rtl/itchen_core_config.sv",
    "rtl/itchen_rate_model.sv",
    "rtl/itchen_scheduler.sv",
    "rtl/itchen_slice_reader.sv",
    "rtl/itchen_aligner.sv",
    "rtl/itchen_packetizer.sv",
    "rtl/itchen_rs_encoder.sv",
    "rtl/itchen_phy_output.sv",
    "rtl/itchen_lanes.sv",
    "rtl/itchen_core.sv",
    "rtl/itchen_frl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_fast_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "core_slow_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "dp_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "phy_clk",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itchen_frl_tb",
    "files": [
      "model/itchen_frl_model_pkg.sv",
      "tb/itchen_frl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload48",
      "+test=workload24",
      "+test=capacity",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=limits",
      "+test=rate_model",
      "+test=overflow",
      "+test=apply_running",
      "+test=seeds +seed=1",
      "+test=seeds +seed=2"
    ],
    "seconds": 25
  },
  "spec": "doc/specification.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func48.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chars_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
