{
  "top": "danube_duc",
  "files": [
    "rtl/duc_sram_256x64.sv",
    "rtl/duc_clock_gate.sv",
    "rtl/duc_reset_sync.sv",
    "rtl/duc_intake.sv",
    "rtl/duc_mask_memory.sv",
    "rtl/duc_mask_lane.sv",
    "rtl/duc_bin_mapper.sv",
    "rtl/duc_bank_scheduler.sv",
    "rtl/duc_accumulation_bank.sv",
    "rtl/duc_buffer_control.sv",
    "rtl/duc_readout.sv",
    "rtl/duc_discard_gate.sv",
    "rtl/duc_registers.sv",
    "rtl/duc_axi_slave.sv",
    "rtl/danube_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "danube_duc_tb",
    "files": ["tb/duc_tb_pkg.sv", "tb/danube_duc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=vectors",
      "+test=layouts",
      "+test=readout",
      "+test=blocks",
      "+test=config",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=axi",
      "+test=samples"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/duc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
