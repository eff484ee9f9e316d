{
  "top": "vrf_quadrant",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sram.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_collector.sv",
    "rtl/vrf_write_path.sv",
    "rtl/vrf_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": null,
  "bench": {
    "top": "vrf_tb",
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
      "rtl/vrf_top.sv",
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_quadrant0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/vrf_quadrant.mk",
    "sdc": [
      "flow/sdc/vrf_quadrant_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
