{
  "top": "dsc_top",
  "files": [
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_fifo.sv",
    "rtl/dsc_sram_128x64.sv",
    "rtl/dsc_lane_buffer.sv",
    "rtl/dsc_coef_rom.sv",
    "rtl/dsc_interp.sv",
    "rtl/dsc_range_pass.sv",
    "rtl/dsc_beam_pass.sv",
    "rtl/dsc_elev_pass.sv",
    "rtl/dsc_plan_queue.sv",
    "rtl/dsc_lane_control.sv",
    "rtl/dsc_lane.sv",
    "rtl/dsc_background_writer.sv",
    "rtl/dsc_gather.sv",
    "rtl/dsc_input_port.sv",
    "rtl/dsc_merge_background_stage.sv",
    "rtl/dsc_merge_head.sv",
    "rtl/dsc_merge_stage.sv",
    "rtl/dsc_output_stage.sv",
    "rtl/dsc_planner.sv",
    "rtl/dsc_reg_block.sv",
    "rtl/dsc_reg_port.sv",
    "rtl/dsc_reset_control.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_spine_stage.sv",
    "rtl/dsc_splitter.sv",
    "rtl/dsc_sram_256x32.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_top.sv"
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
      "tb/dsc_tb_pkg.sv",
      "tb/dsc_tb.sv"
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
