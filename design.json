{
  "top": "opa_top",
  "files": [
    "rtl/opa_clock_gate.sv",
    "rtl/opa_sync.sv",
    "rtl/opa_reset_sync.sv",
    "rtl/opa_sram_64x256.sv",
    "rtl/opa_sram_128x64.sv",
    "rtl/opa_csa_tree.sv",
    "rtl/opa_mac.sv",
    "rtl/opa_mapper.sv",
    "rtl/opa_phase_gen.sv",
    "rtl/opa_halo.sv",
    "rtl/opa_slice_access.sv",
    "rtl/opa_slice.sv",
    "rtl/opa_ahb_slave.sv",
    "rtl/opa_access_bridge.sv",
    "rtl/opa_cmd_port.sv",
    "rtl/opa_sequencer.sv",
    "rtl/opa_access_fabric.sv",
    "rtl/opa_rx_stage.sv",
    "rtl/opa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "opa_tb",
    "files": [
      "tb/opa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=host_traffic",
      "+test=host_traffic +seed=2",
      "+test=regmap",
      "+test=core_reset",
      "+test=host_reset",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=2",
      "+test=receive",
      "+test=vectors",
      "+test=power_up +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/opa_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "opa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/opa_top.cfg.tcl",
    "sdc": [
      "flow/opa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
