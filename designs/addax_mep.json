{
  "top": "addax_mep",
  "files": [
    "rtl/mep_sync.sv",
    "rtl/mep_reset_sync.sv",
    "rtl/mep_reset_dist.sv",
    "rtl/mep_clock_gate.sv",
    "rtl/mep_sram_2p.sv",
    "rtl/mep_sram_1p.sv",
    "rtl/mep_kernel_rom.sv",
    "rtl/mep_capture.sv",
    "rtl/mep_ring.sv",
    "rtl/mep_refgen.sv",
    "rtl/mep_scheduler.sv",
    "rtl/mep_lane.sv",
    "rtl/mep_lanes.sv",
    "rtl/mep_profile.sv",
    "rtl/mep_corr_sequencer.sv",
    "rtl/mep_correlator.sv",
    "rtl/mep_pursuit_multiplier.sv",
    "rtl/mep_pursuit.sv",
    "rtl/mep_isqrt.sv",
    "rtl/mep_cordic.sv",
    "rtl/mep_tracker.sv",
    "rtl/mep_history.sv",
    "rtl/mep_timebase.sv",
    "rtl/mep_record.sv",
    "rtl/mep_chain.sv",
    "rtl/mep_axi.sv",
    "rtl/mep_regs.sv",
    "rtl/addax_mep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axi_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "addax_mep_tb",
    "files": [
      "tb/addax_mep_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=chain",
      "+test=fields",
      "+test=pps",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=dense",
      "+test=long_field",
      "+test=full_scale"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/addax_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/addax_mep.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
