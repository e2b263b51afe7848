{
  "top": "dsc_top",
  "files": [
    "build/eco/src/rtl/dsc_clock_gate.sv",
    "build/eco/src/rtl/dsc_fifo.sv",
    "build/eco/src/rtl/dsc_sram_128x64.sv",
    "build/eco/src/rtl/dsc_lane_buffer.sv",
    "build/eco/src/rtl/dsc_coef_rom.sv",
    "build/eco/src/rtl/dsc_interp.sv",
    "build/eco/src/rtl/dsc_range_pass.sv",
    "build/eco/src/rtl/dsc_beam_pass.sv",
    "build/eco/src/rtl/dsc_elev_pass.sv",
    "build/eco/src/rtl/dsc_plan_queue.sv",
    "build/eco/src/rtl/dsc_lane_control.sv",
    "build/eco/src/rtl/dsc_lane.sv",
    "build/eco/src/rtl/dsc_background_writer.sv",
    "build/eco/src/rtl/dsc_gather.sv",
    "build/eco/src/rtl/dsc_input_port.sv",
    "build/eco/src/rtl/dsc_merge_background_stage.sv",
    "build/eco/src/rtl/dsc_merge_head.sv",
    "build/eco/src/rtl/dsc_merge_stage.sv",
    "build/eco/src/rtl/dsc_output_stage.sv",
    "build/eco/src/rtl/dsc_planner.sv",
    "build/eco/src/rtl/dsc_reg_block.sv",
    "build/eco/src/rtl/dsc_reg_port.sv",
    "build/eco/src/rtl/dsc_reset_control.sv",
    "build/eco/src/rtl/dsc_reset_sync.sv",
    "build/eco/src/rtl/dsc_spine_stage.sv",
    "build/eco/src/rtl/dsc_splitter.sv",
    "build/eco/src/rtl/dsc_sram_256x32.sv",
    "build/eco/src/rtl/dsc_sync.sv",
    "build/eco/src/rtl/dsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "build/eco/src/tb/dsc_tb_pkg.sv",
      "build/eco/src/tb/dsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=zoom +seed=1",
      "+test=zoom_in +seed=1",
      "+test=pyramid +seed=1",
      "+test=back_to_back +seed=1",
      "+test=range_w5 +seed=1",
      "+test=registers +seed=1",
      "+test=stalls +seed=1",
      "+test=malformed +seed=1",
      "+test=resets +seed=1",
      "+test=background +seed=1",
      "+test=limits +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsc_model.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": [
        "sim/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "sim/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "dsc_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dsc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
