{
  "top": "tlsu_slice",
  "files": [
    "rtl/tlsu_pkg.sv",
    "rtl/tlsu_clock_gate.sv",
    "rtl/tlsu_blend_queue.sv",
    "rtl/tlsu_sram.sv",
    "rtl/tlsu_bank.sv",
    "rtl/tlsu_load_decode.sv",
    "rtl/tlsu_load_stage.sv",
    "rtl/tlsu_pack_565.sv",
    "rtl/tlsu_store_stage.sv",
    "rtl/tlsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlsu_tb",
    "files": [
      "rtl/tlsu_blend_router.sv",
      "rtl/tlsu_clock_divider.sv",
      "rtl/tlsu_command_queue.sv",
      "rtl/tlsu_beat_map.sv",
      "rtl/tlsu_load_engine.sv",
      "rtl/tlsu_register_file.sv",
      "rtl/tlsu_skid_buffer.sv",
      "rtl/tlsu_sequencer.sv",
      "rtl/tlsu_status_counters.sv",
      "rtl/tlsu_store_engine.sv",
      "rtl/tlsu_top.sv",
      "tb/tlsu_tb_model.sv",
      "tb/tlsu_tb_l2.sv",
      "tb/tlsu_tb_command.sv",
      "tb/tlsu_tb_blend.sv",
      "tb/tlsu_tb_regs.sv",
      "tb/tlsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=formats",
      "+test=compressed",
      "+test=blend",
      "+test=ordering",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=stalls +seed=4",
      "+test=resets",
      "+test=regs",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlsu_model.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlsu_slice/config.mk",
    "sdc": [
      "constraints/tlsu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
