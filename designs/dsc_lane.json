{
  "top": "dsc_lane",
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
    "rtl/dsc_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/dsc_model.py",
  "macros": [{"name": "fakeram7_128x64", "model": ["sim/fakeram7_128x64.sv"]}],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
