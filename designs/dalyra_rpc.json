{
  "top": "dalyra_rpc",
  "files": [
    "rtl/dalyra_probe_pkg.sv",
    "rtl/dalyra_probe.sv",
    "rtl/dalyra_probe_align.sv",
    "rtl/dalyra_probe_edge_queue.sv",
    "rtl/dalyra_probe_fetch.sv",
    "rtl/dalyra_probe_lane.sv",
    "rtl/dalyra_probe_pair.sv",
    "rtl/dalyra_probe_ray.sv",
    "rtl/dalyra_probe_ray_array.sv",
    "rtl/dalyra_probe_report_queue.sv",
    "rtl/dalyra_probe_rules.sv",
    "rtl/dalyra_probe_window.sv",
    "rtl/dalyra_axi_slave.sv",
    "rtl/dalyra_bank.sv",
    "rtl/dalyra_clock_gate.sv",
    "rtl/dalyra_lane_checker.sv",
    "rtl/dalyra_mbist.sv",
    "rtl/dalyra_merger.sv",
    "rtl/dalyra_read_port.sv",
    "rtl/dalyra_regfile.sv",
    "rtl/dalyra_reset_sync.sv",
    "rtl/dalyra_rpc.sv",
    "rtl/dalyra_scanner.sv",
    "rtl/dalyra_skid_buffer.sv",
    "rtl/dalyra_strip.sv",
    "rtl/dalyra_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dalyra_rpc_tb",
    "files": [
      "tb/dalyra_rpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=frames",
      "+test=wrap",
      "+test=stall +seed=1",
      "+test=random +seed=5",
      "+test=rays",
      "+test=reset_core +seed=2",
      "+test=reset_axi +seed=3",
      "+test=mbist +sram_fault=3,17,5 +sram_coupling=6,300,100,9",
      "+test=mbist_abort +seed=4",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dalyra_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "dalyra_probe"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/dalyra_rpc/config.mk",
    "sdc": [
      "flow/sdc/dalyra_rpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_probe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
