{
  "top": "deframer",
  "files": [
    "rtl/deframer_pkg.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/compaction_crossbar.sv",
    "rtl/core_bridge.sv",
    "rtl/correlator.sv",
    "rtl/deframer.sv",
    "rtl/deskew_merger.sv",
    "rtl/fec_bridge.sv",
    "rtl/frame_reference.sv",
    "rtl/handshake_responder.sv",
    "rtl/input_register.sv",
    "rtl/lane_counters.sv",
    "rtl/lock_engine.sv",
    "rtl/payload_queues.sv",
    "rtl/popcount.sv",
    "rtl/queue_memory.sv",
    "rtl/queue_packer.sv",
    "rtl/queue_read.sv",
    "rtl/queue_write.sv",
    "rtl/receive_lanes.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_fec",
      "period_ns": 0.91429,
      "target_ns": 0.91429
    },
    {
      "port": "pclk",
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
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "deframer_tb",
    "files": [
      "tb/memory_monitor_pkg.sv",
      "tb/deframer_model_pkg.sv",
      "tb/deframer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=gaps",
      "+test=anchor",
      "+test=apb",
      "+test=reset_sweep",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=config",
      "+test=rejoin",
      "+test=errors",
      "+test=correlator",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/deframer_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
