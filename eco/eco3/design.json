{
  "top": "diver_mmu",
  "files": [
    "build/eco3/rtl/diver_mmu_pkg.sv",
    "build/eco3/rtl/diver_mmu_sync.sv",
    "build/eco3/rtl/diver_mmu_clock_gate.sv",
    "build/eco3/rtl/diver_mmu_sram_256x128.sv",
    "build/eco3/rtl/diver_mmu_sram_256x34.sv",
    "build/eco3/rtl/diver_mmu_sram_256x64.sv",
    "build/eco3/rtl/diver_mmu_round_robin.sv",
    "build/eco3/rtl/diver_mmu_hash.sv",
    "build/eco3/rtl/diver_mmu_group_compare.sv",
    "build/eco3/rtl/diver_mmu_slb.sv",
    "build/eco3/rtl/diver_mmu_group_cache.sv",
    "build/eco3/rtl/diver_mmu_host_cache.sv",
    "build/eco3/rtl/diver_mmu_clock_control.sv",
    "build/eco3/rtl/diver_mmu_config.sv",
    "build/eco3/rtl/diver_mmu_bist.sv",
    "build/eco3/rtl/diver_mmu_axi_read.sv",
    "build/eco3/rtl/diver_mmu_port.sv",
    "build/eco3/rtl/diver_mmu_walk_entry.sv",
    "build/eco3/rtl/diver_mmu_walk_queue.sv",
    "build/eco3/rtl/diver_mmu_pipeline.sv",
    "build/eco3/rtl/diver_mmu_error_record.sv",
    "build/eco3/rtl/diver_mmu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "diver_mmu_tb",
    "files": [
      "build/eco3/tb/diver_mmu_model.sv",
      "build/eco3/tb/diver_mmu_tb_pkg.sv",
      "build/eco3/tb/diver_mmu_tb_runs.sv",
      "build/eco3/tb/diver_mmu_lsu_agent.sv",
      "build/eco3/tb/diver_mmu_l2_slave.sv",
      "build/eco3/tb/diver_mmu_cfg_master.sv",
      "build/eco3/tb/diver_mmu_tb.sv",
      "build/eco3/tb/macros/fakeram_256x128.v",
      "build/eco3/tb/macros/fakeram7_256x34.v",
      "build/eco3/tb/macros/fakeram_256x64.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=walks",
      "+test=faults",
      "+test=guest",
      "+test=queue",
      "+test=resets",
      "+test=config",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco3/tb/diver_mmu_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/diver_mmu_eco3_func.sdc", "constraints/diver_mmu_f900_shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
