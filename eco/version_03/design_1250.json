{
  "top": "itchen_frl",
  "files": [
    "build/eco_version_03/src/rtl/itchen_frl_pkg.sv",
    "build/eco_version_03/src/rtl/wrappers/sync_bits.sv",
    "build/eco_version_03/src/rtl/wrappers/reset_sync.sv",
    "build/eco_version_03/src/rtl/wrappers/clock_gate.sv",
    "build/eco_version_03/src/rtl/wrappers/root_clock_mux.sv",
    "build/eco_version_03/src/rtl/wrappers/core_clock_mux.sv",
    "build/eco_version_03/src/rtl/wrappers/chunk_ram.sv",
    "build/eco_version_03/src/rtl/wrappers/lane_ram.sv",
    "build/eco_version_03/src/rtl/itchen_clocks.sv",
    "build/eco_version_03/src/rtl/itchen_ring.sv",
    "build/eco_version_03/src/rtl/itchen_ingest_config.sv",
    "build/eco_version_03/src/rtl/itchen_ingest_packer.sv",
    "build/eco_version_03/src/rtl/itchen_ingest_tracker.sv",
    "build/eco_version_03/src/rtl/itchen_ingest_queue.sv",
    "build/eco_version_03/src/rtl/itchen_ingest.sv",
    "build/eco_version_03/src/rtl/itchen_chunk_buffer.sv",
    "build/eco_version_03/src/rtl/itchen_core_config.sv",
    "build/eco_version_03/src/rtl/itchen_rate_model.sv",
    "build/eco_version_03/src/rtl/itchen_scheduler.sv",
    "build/eco_version_03/src/rtl/itchen_slice_reader.sv",
    "build/eco_version_03/src/rtl/itchen_aligner.sv",
    "build/eco_version_03/src/rtl/itchen_packetizer.sv",
    "build/eco_version_03/src/rtl/itchen_rs_encoder.sv",
    "build/eco_version_03/src/rtl/itchen_phy_output.sv",
    "build/eco_version_03/src/rtl/itchen_lanes.sv",
    "build/eco_version_03/src/rtl/itchen_core.sv",
    "build/eco_version_03/src/rtl/itchen_frl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_fast_clk",
      "period_ns": 0.7993,
      "target_ns": 0.8
    },
    {
      "port": "core_slow_clk",
      "period_ns": 1.5986,
      "target_ns": 1.6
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
      "build/eco_version_03/src/model/itchen_frl_model_pkg.sv",
      "build/eco_version_03/src/tb/itchen_frl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload48",
      "+test=counters_read_underruns,workload24",
      "+test=capacity,long_line +capacity_phy_ns=1.398775",
      "+test=counters_resets,resets",
      "+test=reset_sweep",
      "+test=ring,counters_map",
      "+test=counters_traffic,rate_model",
      "+test=limits,counters_clear",
      "+test=held_slice,overflow,frame_length,drain_carry,apply_while_pending",
      "+test=apply_running,counters_read",
      "+test=seeds +seed=1",
      "+test=seeds +seed=2"
    ],
    "seconds": 25
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_version_03/src/model/*.sv",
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
