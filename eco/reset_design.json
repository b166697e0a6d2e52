{
  "top": "antlia_sce",
  "files": [
    "build/reset/src/rtl/sce_clock_gate.sv",
    "build/reset/src/rtl/sce_sync.sv",
    "build/reset/src/rtl/sce_reset_sync.sv",
    "build/reset/src/rtl/sce_sram_1024x64.sv",
    "build/reset/src/rtl/sce_event_in.sv",
    "build/reset/src/rtl/sce_binning.sv",
    "build/reset/src/rtl/sce_scheduler.sv",
    "build/reset/src/rtl/sce_window.sv",
    "build/reset/src/rtl/sce_conv_array.sv",
    "build/reset/src/rtl/sce_neuron.sv",
    "build/reset/src/rtl/sce_spike_fifo.sv",
    "build/reset/src/rtl/sce_regfile.sv",
    "build/reset/src/rtl/sce_cfg_port.sv",
    "build/reset/src/rtl/antlia_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "antlia_sce_tb",
    "files": [
      "build/reset/src/tb/antlia_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/reset/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=workload",
      "+test=ready_alternate",
      "+test=ready_low",
      "+test=event_rate",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=windows",
      "+test=meetings",
      "+test=extremes",
      "+test=tile_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sce_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BSTDPG: binarized spike-timing dependent plasticity-gradient"
    ]
  }
}
