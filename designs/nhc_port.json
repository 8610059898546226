{
  "top": "nhc_port",
  "files": [
    "rtl/nhc_pkg.sv",
    "rtl/nhc_clock_gate.sv",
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
    "rtl/nhc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk",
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
      "port": "rx_rst_n",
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
      "rtl/nhc_allocator.sv",
      "rtl/nhc_return_lane.sv",
      "rtl/nhc_sram.sv",
      "rtl/nhc_bank_slice.sv",
      "rtl/nhc_ingest.sv",
      "rtl/nhc_port_slice.sv",
      "rtl/nhc_top_registers.sv",
      "rtl/nhc_top_ring_node.sv",
      "rtl/nhc_write_fanout.sv",
      "rtl/aizpute_nhc.sv",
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
    "seconds": 38,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=pause",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=completions",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=ring",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nhc_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nhc_port/config.mk",
    "sdc": [
      "constraints/nhc_port.func.sdc",
      "constraints/nhc_port.shift.sdc"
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
