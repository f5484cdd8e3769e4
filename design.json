{
  "top": "climate_tfe",
  "files": [
    "rtl/tfe_pkg.sv",
    "rtl/tfe_sincos_pkg.sv",
    "rtl/tfe_filter_pkg.sv",
    "rtl/tfe_bootstrap.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_divider.sv",
    "rtl/tfe_emitter.sv",
    "rtl/tfe_ingress.sv",
    "rtl/tfe_reassembly.sv",
    "rtl/tfe_recovery.sv",
    "rtl/tfe_regs.sv",
    "rtl/tfe_resampler.sv",
    "rtl/tfe_reset_sync.sv",
    "rtl/tfe_ring_node.sv",
    "rtl/tfe_rotator.sv",
    "rtl/tfe_scheduler.sv",
    "rtl/tfe_sincos.sv",
    "rtl/tfe_sram_1024x64.sv",
    "rtl/tfe_sram_512x64.sv",
    "rtl/tfe_sync.sv",
    "rtl/tfe_timing_parser.sv",
    "rtl/tfe_tunnel.sv",
    "rtl/tfe_tunnel_memory.sv",
    "rtl/tfe_tunnel_slots.sv",
    "rtl/tfe_tunnel_stream_out.sv",
    "rtl/tfe_txid.sv",
    "rtl/climate_tfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tfe_tb",
    "files": [
      "tb/tfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=recovery",
      "+test=reorder",
      "+test=mixed",
      "+test=guard",
      "+test=schedule",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=admission",
      "+test=stream",
      "+test=cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
