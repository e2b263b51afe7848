include = "signoff/dsc_top.limits.toml"
design = "design.json"

[files]
synth = "build/dsc_top/synth.v"
def = "build/dsc_top/6_final.def"
gds = "build/dsc_top/6_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/dsc_top.func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# the hardened lane, with views written from its own layout
[[macro]]
name = "dsc_lane"
lef = "build/dsc_lane/views/dsc_lane.lef"
gds = "build/dsc_lane/6_final.gds"
lib = { SS = "build/dsc_lane/views/dsc_lane_SS.lib", TT = "build/dsc_lane/views/dsc_lane_TT.lib", FF = "build/dsc_lane/views/dsc_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis; the RTL ties scan_out[55:48] low, and bits 47:0 come from the lanes through pipeline registers"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the two low address bits are ignored as the interface states"

[[allow]]
what = "latch"
names = ["scan_lockup_55_1", "scan_lockup_55_2"]
reason = "lockup latches where chain 55 passes from clk flops to reg_clk flops and back; they hold the shift data for half a cycle between the domains"

# unit benches that reach what the top's ports cannot time or reach
[[extra_bench]]
top = "dsc_reg_abort_tb"
files = ["tests/unit/dsc_reg_abort_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dsc_planner_tb"
files = ["tests/unit/dsc_planner_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dsc_range_pass_tb"
files = ["tests/unit/dsc_range_pass_tb.sv"]
plusargs = ["+seed=1"]

[[coverage.exclude]]
module = "dsc_beam_pass"
text = ["default: begin"]
reason = "the row sequencer is a two-bit state of three codes, reset to IDLE and assigned only IDLE, ISSUE and DRAIN, so its fourth code never occurs"

# crossings between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.done_level", "u_reg_port.request_level"]
reason = "the request and done levels of the four-phase register handshake, each through a dsc_sync of two stages"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_write_data"]
reason = "the request's fields are held from reg_req until reg_ack falls, and the core loads them only after its synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data"]
reason = "the read data are held from before the done level rises until the next request, and reg_rdata loads only after the synchronized done level rises"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through a dsc_reset_sync of its own clock; rst_n also reaches a dsc_reset_sync of reg_clk, which holds off the register port's acknowledgement during a core reset"

# mutants of STATUS.ERROR_ANY and of the register port's hold-off during a core reset
[[fault]]
patch = "tests/faults/top/error_any_stuck.patch"
fails = "bench:run/test=registers,seed=1"

[[fault]]
patch = "tests/faults/top/error_any_missing_bit.patch"
fails = "bench:run/test=registers,seed=1"

[[fault]]
patch = "tests/faults/top/finish_in_core_reset.patch"
fails = "bench:run/test=resets,seed=1"
