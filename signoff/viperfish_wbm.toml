include = "signoff/viperfish_wbm.limits.toml"
design = "designs/viperfish_wbm.json"

[files]
synth = "build/viperfish_wbm/results/asap7/viperfish_wbm/base/1_2_yosys.v"
odb = "build/viperfish_wbm/results/asap7/viperfish_wbm/base/6_final.odb"
gds = "build/viperfish_wbm/results/asap7/viperfish_wbm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/viperfish_wbm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viperfish_wbm/shift.sdc"]

# ports that the specification gives no budget: scan, clocks and resets in mission mode, every port in shift mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# the top is laid out with routing copies of the partition abstracts, whose M5
# obstruction is a ring at the outline (the floorplan blocks M5 inside it)
[[macro]]
name = "wbm_slice"
lef = "build/views/wbm_slice_for_top.lef"
gds = "build/wbm_slice/results/asap7/wbm_slice/eco/6_final.gds"
lib = { slow = "build/views/wbm_slice_slow.lib", fast = "build/views/wbm_slice_fast.lib", typical = "build/views/wbm_slice_typical.lib" }
report = "build/signoff/wbm_slice/report.json"

[[macro]]
name = "wbm_engine"
lef = "build/views/wbm_engine_for_top.lef"
gds = "build/wbm_engine/results/asap7/wbm_engine/eco/6_final.gds"
lib = { slow = "build/views/wbm_engine_slow.lib", fast = "build/views/wbm_engine_fast.lib", typical = "build/views/wbm_engine_typical.lib" }
report = "build/signoff/wbm_engine/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_slave.req_toggle*", "u_apb_reset.rst_out_n*"]
reason = "the request toggle and the released APB reset each enter a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_toggle*", "core_rst_n*"]
reason = "the acknowledge toggle and the released core reset each enter a two-flop synchronizer in apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_slave.req_write*", "u_apb_regs.u_slave.req_addr*", "u_apb_regs.u_slave.req_wdata*"]
reason = "request fields are held from the toggle until the acknowledge, and the core takes them when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.rsp_rdata*", "u_apb_regs.rsp_error*"]
reason = "response fields are held from the acknowledge toggle on, and the APB end takes them when the synchronized acknowledge matches its request"

# supply bumps
[power]
# Each rail's bumps stand on a 40 um grid, and the two grids interleave. A bump feeds the M9
# strap of its net beneath it at one point, so the pad's own width is left out. The straps
# follow the flow's top grid, VSS first at 2 um from the core's corner, with a 20 um pitch.
sources.VDD = [
  ["M9", 6.28, 19], ["M9", 46.28, 19], ["M9", 86.28, 19], ["M9", 126.28, 19], ["M9", 166.28, 19], ["M9", 206.28, 19], ["M9", 246.28, 19], ["M9", 286.28, 19], ["M9", 326.28, 19], ["M9", 366.28, 19], ["M9", 406.28, 19], ["M9", 446.28, 19], ["M9", 486.28, 19],
  ["M9", 526.28, 19], ["M9", 566.28, 19], ["M9", 606.28, 19], ["M9", 646.28, 19], ["M9", 686.28, 19], ["M9", 726.28, 19], ["M9", 766.28, 19], ["M9", 806.28, 19], ["M9", 846.28, 19], ["M9", 886.28, 19], ["M9", 926.28, 19], ["M9", 966.28, 19], ["M9", 1006.28, 19], ["M9", 1046.28, 19],
  ["M9", 6.28, 59], ["M9", 46.28, 59], ["M9", 86.28, 59], ["M9", 126.28, 59], ["M9", 166.28, 59], ["M9", 206.28, 59], ["M9", 246.28, 59], ["M9", 286.28, 59], ["M9", 326.28, 59], ["M9", 366.28, 59], ["M9", 406.28, 59], ["M9", 446.28, 59], ["M9", 486.28, 59],
  ["M9", 526.28, 59], ["M9", 566.28, 59], ["M9", 606.28, 59], ["M9", 646.28, 59], ["M9", 686.28, 59], ["M9", 726.28, 59], ["M9", 766.28, 59], ["M9", 806.28, 59], ["M9", 846.28, 59], ["M9", 886.28, 59], ["M9", 926.28, 59], ["M9", 966.28, 59], ["M9", 1006.28, 59], ["M9", 1046.28, 59],
  ["M9", 6.28, 99], ["M9", 46.28, 99], ["M9", 86.28, 99], ["M9", 126.28, 99], ["M9", 166.28, 99], ["M9", 206.28, 99], ["M9", 246.28, 99], ["M9", 286.28, 99], ["M9", 326.28, 99], ["M9", 366.28, 99], ["M9", 406.28, 99], ["M9", 446.28, 99], ["M9", 486.28, 99],
  ["M9", 526.28, 99], ["M9", 566.28, 99], ["M9", 606.28, 99], ["M9", 646.28, 99], ["M9", 686.28, 99], ["M9", 726.28, 99], ["M9", 766.28, 99], ["M9", 806.28, 99], ["M9", 846.28, 99], ["M9", 886.28, 99], ["M9", 926.28, 99], ["M9", 966.28, 99], ["M9", 1006.28, 99], ["M9", 1046.28, 99],
]
sources.VSS = [
  ["M9", 23.08, 39], ["M9", 63.08, 39], ["M9", 103.08, 39], ["M9", 143.08, 39], ["M9", 183.08, 39], ["M9", 223.08, 39], ["M9", 263.08, 39], ["M9", 303.08, 39], ["M9", 343.08, 39], ["M9", 383.08, 39], ["M9", 423.08, 39], ["M9", 463.08, 39], ["M9", 503.08, 39],
  ["M9", 543.08, 39], ["M9", 583.08, 39], ["M9", 623.08, 39], ["M9", 663.08, 39], ["M9", 703.08, 39], ["M9", 743.08, 39], ["M9", 783.08, 39], ["M9", 823.08, 39], ["M9", 863.08, 39], ["M9", 903.08, 39], ["M9", 943.08, 39], ["M9", 983.08, 39], ["M9", 1023.08, 39],
  ["M9", 23.08, 79], ["M9", 63.08, 79], ["M9", 103.08, 79], ["M9", 143.08, 79], ["M9", 183.08, 79], ["M9", 223.08, 79], ["M9", 263.08, 79], ["M9", 303.08, 79], ["M9", 343.08, 79], ["M9", 383.08, 79], ["M9", 423.08, 79], ["M9", 463.08, 79], ["M9", 503.08, 79],
  ["M9", 543.08, 79], ["M9", 583.08, 79], ["M9", 623.08, 79], ["M9", 663.08, 79], ["M9", 703.08, 79], ["M9", 743.08, 79], ["M9", 783.08, 79], ["M9", 823.08, 79], ["M9", 863.08, 79], ["M9", 903.08, 79], ["M9", 943.08, 79], ["M9", 983.08, 79], ["M9", 1023.08, 79],
  ["M9", 23.08, 119], ["M9", 63.08, 119], ["M9", 103.08, 119], ["M9", 143.08, 119], ["M9", 183.08, 119], ["M9", 223.08, 119], ["M9", 263.08, 119], ["M9", 303.08, 119], ["M9", 343.08, 119], ["M9", 383.08, 119], ["M9", 423.08, 119], ["M9", 463.08, 119], ["M9", 503.08, 119],
  ["M9", 543.08, 119], ["M9", 583.08, 119], ["M9", 623.08, 119], ["M9", 663.08, 119], ["M9", 703.08, 119], ["M9", 743.08, 119], ["M9", 783.08, 119], ["M9", 823.08, 119], ["M9", 863.08, 119], ["M9", 903.08, 119], ["M9", 943.08, 119], ["M9", 983.08, 119], ["M9", 1023.08, 119],
]
