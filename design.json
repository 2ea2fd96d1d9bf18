{
  "top": "belfry_ahf",
  "files": [
    "rtl/belfry_pkg.sv",
    "rtl/belfry_ahf.sv",
    "rtl/belfry_bank.sv",
    "rtl/belfry_bank_arbiter.sv",
    "rtl/belfry_cache.sv",
    "rtl/belfry_clock_gate.sv",
    "rtl/belfry_fill_intake.sv",
    "rtl/belfry_last_fill.sv",
    "rtl/belfry_lane.sv",
    "rtl/belfry_lane_address.sv",
    "rtl/belfry_lane_admission.sv",
    "rtl/belfry_lane_coords.sv",
    "rtl/belfry_lane_csa_tree.sv",
    "rtl/belfry_lane_filter.sv",
    "rtl/belfry_lane_fp_convert.sv",
    "rtl/belfry_lane_fp_unpack.sv",
    "rtl/belfry_lane_front.sv",
    "rtl/belfry_lane_lookup.sv",
    "rtl/belfry_lane_neighbors.sv",
    "rtl/belfry_lane_product.sv",
    "rtl/belfry_lane_queue.sv",
    "rtl/belfry_lane_request_queue.sv",
    "rtl/belfry_lane_register.sv",
    "rtl/belfry_miss.sv",
    "rtl/belfry_miss_alloc.sv",
    "rtl/belfry_miss_request.sv",
    "rtl/belfry_miss_table.sv",
    "rtl/belfry_park_queue.sv",
    "rtl/belfry_regfile_128x64.sv",
    "rtl/belfry_regs.sv",
    "rtl/belfry_regs_access.sv",
    "rtl/belfry_regs_port.sv",
    "rtl/belfry_replay_control.sv",
    "rtl/belfry_reset.sv",
    "rtl/belfry_slot_pool.sv",
    "rtl/belfry_sram_128x64.sv",
    "rtl/belfry_sram_256x32.sv",
    "rtl/belfry_sram_256x64.sv",
    "rtl/belfry_sync.sv",
    "rtl/belfry_tag_clear.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "belfry_tb",
    "files": [
      "tb/belfry_model.sv",
      "tb/belfry_l1.sv",
      "tb/belfry_hit_sender.sv",
      "tb/belfry_reg_driver.sv",
      "tb/belfry_verdict_checker.sv",
      "tb/belfry_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cold",
      "+test=sets +seed=2",
      "+test=registers",
      "+test=edges",
      "+test=resets +start_seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=fills",
      "+test=drain",
      "+test=starve",
      "+test=misses"
    ],
    "defines": {
      "BELFRY_STATUS_CLEAR": "1"
    }
  },
  "spec": "doc/interface.rst",
  "model": "tb/belfry_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
