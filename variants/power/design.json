{
  "top": "bittern_mc",
  "files": [
    "build/flow_power/src/rtl/bmc_pkg.sv",
    "build/flow_power/src/rtl/bmc_coef_pkg.sv",
    "build/flow_power/src/rtl/bmc_sync.sv",
    "build/flow_power/src/rtl/bmc_clock_gate.sv",
    "build/flow_power/src/rtl/bmc_sram.sv",
    "build/flow_power/src/rtl/bmc_test_mux.sv",
    "build/flow_power/src/rtl/bmc_reset.sv",
    "build/flow_power/src/rtl/bmc_apb.sv",
    "build/flow_power/src/rtl/bmc_cmd.sv",
    "build/flow_power/src/rtl/bmc_footprint.sv",
    "build/flow_power/src/rtl/bmc_axi_rd.sv",
    "build/flow_power/src/rtl/bmc_tile_dec.sv",
    "build/flow_power/src/rtl/bmc_tile_buf.sv",
    "build/flow_power/src/rtl/bmc_window_seq.sv",
    "build/flow_power/src/rtl/bmc_affine.sv",
    "build/flow_power/src/rtl/bmc_align.sv",
    "build/flow_power/src/rtl/bmc_csa_tree.sv",
    "build/flow_power/src/rtl/bmc_lane.sv",
    "build/flow_power/src/rtl/bmc_obmc.sv",
    "build/flow_power/src/rtl/bmc_out.sv",
    "build/flow_power/src/rtl/bittern_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bittern_mc_tb",
    "files": [
      "build/flow_power/src/tb/bittern_mc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rlast +then=basic",
      "+test=workload",
      "+test=warp",
      "+test=obmc",
      "+test=edges",
      "+test=ring",
      "+test=errors +then=config",
      "+test=resets +verilator+rand+reset+2 +seed=5",
      "+test=random +seed=11",
      "+test=footprints",
      "+test=holds",
      "+test=coefs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/core.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/bittern_mc.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
