{
  "top": "aizpute_nhc",
  "files": [
    "rtl/nhc_pkg.sv",
    "rtl/nhc_allocator.sv",
    "rtl/nhc_clock_gate.sv",
    "rtl/nhc_return_lane.sv",
    "rtl/nhc_sram.sv",
    "rtl/nhc_bank_slice.sv",
    "rtl/nhc_ingest.sv",
    "rtl/nhc_sync.sv",
    "rtl/nhc_async_fifo.sv",
    "rtl/nhc_completion_generator.sv",
    "rtl/nhc_ring_handshake.sv",
    "rtl/nhc_port_ring_node.sv",
    "rtl/nhc_queue_engine.sv",
    "rtl/nhc_reset_sync.sv",
    "rtl/nhc_rx_capture.sv",
    "rtl/nhc_tlp_decoder.sv",
    "rtl/nhc_tx_assembler.sv",
    "rtl/nhc_clock_mux.sv",
    "rtl/nhc_tx_clock.sv",
    "rtl/nhc_port.sv",
    "rtl/nhc_port_slice.sv",
    "rtl/nhc_request_relay.sv",
    "rtl/nhc_return_relay.sv",
    "rtl/nhc_top_registers.sv",
    "rtl/nhc_top_ring_node.sv",
    "rtl/nhc_write_fanout.sv",
    "rtl/aizpute_nhc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p4_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p5_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p6_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p7_rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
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
      "port": "p0_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p4_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p5_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p6_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p7_rx_rst_n",
      "active": "low"
    },
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "aizpute_nhc_tb",
    "files": [
      "tb/nhc_ref_model.sv",
      "tb/nhc_bench_pkg.sv",
      "tb/nhc_test_pkg.sv",
      "tb/nhc_ingest_source.sv",
      "tb/nhc_root_port.sv",
      "tb/nhc_ring_master.sv",
      "tb/aizpute_nhc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 54,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=pause",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=ring",
      "+test=errors",
      "+test=counters",
      "+test=completions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nhc_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "nhc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aizpute_nhc/config.mk",
    "sdc": [
      "constraints/aizpute_nhc.func.sdc",
      "constraints/aizpute_nhc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
