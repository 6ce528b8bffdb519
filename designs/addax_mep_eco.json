{
  "top": "addax_mep",
  "files": [
    "build/addax_mep_eco/src/rtl/mep_sync.sv",
    "build/addax_mep_eco/src/rtl/mep_reset_sync.sv",
    "build/addax_mep_eco/src/rtl/mep_reset_dist.sv",
    "build/addax_mep_eco/src/rtl/mep_clock_gate.sv",
    "build/addax_mep_eco/src/rtl/mep_sram_2p.sv",
    "build/addax_mep_eco/src/rtl/mep_sram_1p.sv",
    "build/addax_mep_eco/src/rtl/mep_kernel_rom.sv",
    "build/addax_mep_eco/src/rtl/mep_capture.sv",
    "build/addax_mep_eco/src/rtl/mep_ring.sv",
    "build/addax_mep_eco/src/rtl/mep_refgen.sv",
    "build/addax_mep_eco/src/rtl/mep_scheduler.sv",
    "build/addax_mep_eco/src/rtl/mep_lane.sv",
    "build/addax_mep_eco/src/rtl/mep_lanes.sv",
    "build/addax_mep_eco/src/rtl/mep_profile.sv",
    "build/addax_mep_eco/src/rtl/mep_corr_sequencer.sv",
    "build/addax_mep_eco/src/rtl/mep_correlator.sv",
    "build/addax_mep_eco/src/rtl/mep_divider.sv",
    "build/addax_mep_eco/src/rtl/mep_pursuit_multiplier.sv",
    "build/addax_mep_eco/src/rtl/mep_pursuit.sv",
    "build/addax_mep_eco/src/rtl/mep_isqrt.sv",
    "build/addax_mep_eco/src/rtl/mep_cordic.sv",
    "build/addax_mep_eco/src/rtl/mep_tracker.sv",
    "build/addax_mep_eco/src/rtl/mep_history.sv",
    "build/addax_mep_eco/src/rtl/mep_timebase.sv",
    "build/addax_mep_eco/src/rtl/mep_record.sv",
    "build/addax_mep_eco/src/rtl/mep_chain.sv",
    "build/addax_mep_eco/src/rtl/mep_axi.sv",
    "build/addax_mep_eco/src/rtl/mep_regs.sv",
    "build/addax_mep_eco/src/rtl/addax_mep.sv"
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
      "build/addax_mep_eco/src/tb/addax_mep_tb.sv"
    ],
    "inc": [
      "build/addax_mep_eco/src/tb"
    ],
    "data": [
      "build/addax_mep_eco/src/tests/cases"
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
  "model": "build/addax_mep_eco/src/model/addax_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/addax_mep.sdc",
      "constraints/addax_mep_pps.sdc"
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
