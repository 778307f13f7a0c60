{
  "top": "danube_duc",
  "files": [
    "build/resets/rtl/duc_sram_256x64.sv",
    "build/resets/rtl/duc_clock_gate.sv",
    "build/resets/rtl/duc_reset_sync.sv",
    "build/resets/rtl/duc_reset_level_sync.sv",
    "build/resets/rtl/duc_intake.sv",
    "build/resets/rtl/duc_mask_memory.sv",
    "build/resets/rtl/duc_mask_lane.sv",
    "build/resets/rtl/duc_bin_mapper.sv",
    "build/resets/rtl/duc_bank_scheduler.sv",
    "build/resets/rtl/duc_accumulation_bank.sv",
    "build/resets/rtl/duc_buffer_control.sv",
    "build/resets/rtl/duc_readout.sv",
    "build/resets/rtl/duc_discard_gate.sv",
    "build/resets/rtl/duc_registers.sv",
    "build/resets/rtl/duc_axi_slave.sv",
    "build/resets/rtl/danube_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "danube_duc_tb",
    "files": [
      "build/resets/tb/duc_tb_pkg.sv",
      "build/resets/tb/danube_duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=samples",
      "+test=interval"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/resets/model/duc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
