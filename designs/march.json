{
  "top": "march",
  "files": [
    "rtl/common/chain_rx.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/march/march.sv",
    "rtl/march/march_banks.sv",
    "rtl/march/march_blockmax.sv",
    "rtl/march/march_core.sv",
    "rtl/march/march_footprint.sv",
    "rtl/march/march_launch.sv",
    "rtl/march/march_loop.sv",
    "rtl/march/march_occlusion.sv",
    "rtl/march/march_packer.sv",
    "rtl/march/march_pixel_hop.sv",
    "rtl/march/march_queue.sv",
    "rtl/march/march_refill.sv",
    "rtl/march/march_reset.sv",
    "rtl/march/march_sample.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "orkney_tb",
    "files": [
      "rtl/orkney/orkney.sv",
      "rtl/orkney/orkney_clocks.sv",
      "rtl/orkney/orkney_cordic.sv",
      "rtl/orkney/orkney_fetch.sv",
      "rtl/orkney/orkney_multiplier.sv",
      "rtl/orkney/orkney_pixels.sv",
      "rtl/orkney/orkney_queue.sv",
      "rtl/orkney/orkney_rays.sv",
      "rtl/orkney/orkney_record_queue.sv",
      "rtl/orkney/orkney_refill.sv",
      "rtl/orkney/orkney_registers.sv",
      "rtl/orkney/orkney_staging.sv",
      "rtl/orkney/orkney_view.sv",
      "tb/orkney_tb_store.sv",
      "tb/orkney_tb_pixel.sv",
      "tb/orkney_tb_pose.sv",
      "tb/orkney_tb_lite.sv",
      "tb/orkney_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_march0",
    "plusargs": [
      "+test=workload",
      "+test=frames +seed=1",
      "+test=short_rays +seed=2",
      "+test=axi_error +seed=3",
      "+test=boundary_4k +seed=4",
      "+test=lite_domain +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=south_edge +seed=8",
      "+test=wall_reach +seed=9",
      "+test=reset_bypass +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/orkney_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/march/config.mk",
    "sdc": [
      "constraints/march/func.sdc",
      "constraints/march/interface.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
