{
  "top": "vrf_top",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sram.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_collector.sv",
    "rtl/vrf_write_path.sv",
    "rtl/vrf_quadrant.sv",
    "rtl/vrf_clock_mux.sv",
    "rtl/vrf_reset_sync.sv",
    "rtl/vrf_synchronizer.sv",
    "rtl/vrf_control_ring.sv",
    "rtl/vrf_ring_core.sv",
    "rtl/vrf_op_queue.sv",
    "rtl/vrf_command_register.sv",
    "rtl/vrf_texture_buffer.sv",
    "rtl/vrf_sequencer.sv",
    "rtl/vrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrf_tb",
    "files": [
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=merge +seed=3",
      "+test=hazard",
      "+test=hazard +seed=5",
      "+test=buffer",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+53",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "macros": [
    "fakeram7_64x256",
    "vrf_quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/vrf_top.mk",
    "sdc": [
      "flow/sdc/vrf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
