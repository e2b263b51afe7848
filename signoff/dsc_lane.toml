include = "signoff/dsc_lane.limits.toml"
design = "designs/dsc_lane.json"

[files]
synth = "build/dsc_lane/synth.v"
def = "build/dsc_lane/6_final.def"
gds = "build/dsc_lane/6_final.gds"

# the approved cell list, cut from the kit at build time
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
[[corner]]
name = "TT"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
[[corner]]
name = "FF"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

# lane ports are registered inside; the lane keeps 40% of the period and the spine side the rest
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dsc_lane.func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/dsc_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# the top's tables, which the top-level bench needs around the lane
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# the lane testbench drives the partition at its own ports, window errors included
[[extra_bench]]
top = "dsc_lane_tb"
files = ["tests/unit/dsc_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +random=1", "+seed=1 +rate=1 +ready=100 +send=100"]

[[allow]]
what = "unread_input"
names = ["lane_id"]
reason = "every lane is the same hardened block; the number is tied at the top for debug and read by nothing inside"

[[allow]]
what = "unread_input"
names = ["in_beat"]
reason = "the range pass counts the beats of each line from the plan's W, because the slot select behind the input FIFO's read mux missed the clock; the tag stays on the spine for debug and is not stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis; the RTL ties scan_out low"

# the range pass on a free clock, where it also idles with no plan
[[extra_bench]]
top = "dsc_range_pass_tb"
files = ["tests/unit/dsc_range_pass_tb.sv"]
plusargs = ["+seed=1"]

[[coverage.exclude]]
module = "dsc_beam_pass"
text = ["default: begin"]
reason = "the row sequencer is a two-bit state of three codes, reset to IDLE and assigned only IDLE, ISSUE and DRAIN, so its fourth code never occurs"
