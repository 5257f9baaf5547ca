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
# Each rail's bumps stand on a 40 um grid, and the two grids interleave. A bump's pad is 16 um
# across and feeds the M9 strap of its net beneath it along that length, as eight points 2 um
# apart. The straps follow the flow's top grid, VSS first at 2 um from the core's corner, each
# rail every 10 um. The source lists are written by scripts/bump_sources.py.
sources.VDD = [
  ["M9", 6.28, 12], ["M9", 6.28, 14], ["M9", 6.28, 16], ["M9", 6.28, 18], ["M9", 6.28, 20], ["M9", 6.28, 22], ["M9", 6.28, 24], ["M9", 6.28, 26],
  ["M9", 46.28, 12], ["M9", 46.28, 14], ["M9", 46.28, 16], ["M9", 46.28, 18], ["M9", 46.28, 20], ["M9", 46.28, 22], ["M9", 46.28, 24], ["M9", 46.28, 26],
  ["M9", 86.28, 12], ["M9", 86.28, 14], ["M9", 86.28, 16], ["M9", 86.28, 18], ["M9", 86.28, 20], ["M9", 86.28, 22], ["M9", 86.28, 24], ["M9", 86.28, 26],
  ["M9", 126.28, 12], ["M9", 126.28, 14], ["M9", 126.28, 16], ["M9", 126.28, 18], ["M9", 126.28, 20], ["M9", 126.28, 22], ["M9", 126.28, 24], ["M9", 126.28, 26],
  ["M9", 166.28, 12], ["M9", 166.28, 14], ["M9", 166.28, 16], ["M9", 166.28, 18], ["M9", 166.28, 20], ["M9", 166.28, 22], ["M9", 166.28, 24], ["M9", 166.28, 26],
  ["M9", 206.28, 12], ["M9", 206.28, 14], ["M9", 206.28, 16], ["M9", 206.28, 18], ["M9", 206.28, 20], ["M9", 206.28, 22], ["M9", 206.28, 24], ["M9", 206.28, 26],
  ["M9", 246.28, 12], ["M9", 246.28, 14], ["M9", 246.28, 16], ["M9", 246.28, 18], ["M9", 246.28, 20], ["M9", 246.28, 22], ["M9", 246.28, 24], ["M9", 246.28, 26],
  ["M9", 286.28, 12], ["M9", 286.28, 14], ["M9", 286.28, 16], ["M9", 286.28, 18], ["M9", 286.28, 20], ["M9", 286.28, 22], ["M9", 286.28, 24], ["M9", 286.28, 26],
  ["M9", 326.28, 12], ["M9", 326.28, 14], ["M9", 326.28, 16], ["M9", 326.28, 18], ["M9", 326.28, 20], ["M9", 326.28, 22], ["M9", 326.28, 24], ["M9", 326.28, 26],
  ["M9", 366.28, 12], ["M9", 366.28, 14], ["M9", 366.28, 16], ["M9", 366.28, 18], ["M9", 366.28, 20], ["M9", 366.28, 22], ["M9", 366.28, 24], ["M9", 366.28, 26],
  ["M9", 406.28, 12], ["M9", 406.28, 14], ["M9", 406.28, 16], ["M9", 406.28, 18], ["M9", 406.28, 20], ["M9", 406.28, 22], ["M9", 406.28, 24], ["M9", 406.28, 26],
  ["M9", 446.28, 12], ["M9", 446.28, 14], ["M9", 446.28, 16], ["M9", 446.28, 18], ["M9", 446.28, 20], ["M9", 446.28, 22], ["M9", 446.28, 24], ["M9", 446.28, 26],
  ["M9", 486.28, 12], ["M9", 486.28, 14], ["M9", 486.28, 16], ["M9", 486.28, 18], ["M9", 486.28, 20], ["M9", 486.28, 22], ["M9", 486.28, 24], ["M9", 486.28, 26],
  ["M9", 526.28, 12], ["M9", 526.28, 14], ["M9", 526.28, 16], ["M9", 526.28, 18], ["M9", 526.28, 20], ["M9", 526.28, 22], ["M9", 526.28, 24], ["M9", 526.28, 26],
  ["M9", 566.28, 12], ["M9", 566.28, 14], ["M9", 566.28, 16], ["M9", 566.28, 18], ["M9", 566.28, 20], ["M9", 566.28, 22], ["M9", 566.28, 24], ["M9", 566.28, 26],
  ["M9", 606.28, 12], ["M9", 606.28, 14], ["M9", 606.28, 16], ["M9", 606.28, 18], ["M9", 606.28, 20], ["M9", 606.28, 22], ["M9", 606.28, 24], ["M9", 606.28, 26],
  ["M9", 646.28, 12], ["M9", 646.28, 14], ["M9", 646.28, 16], ["M9", 646.28, 18], ["M9", 646.28, 20], ["M9", 646.28, 22], ["M9", 646.28, 24], ["M9", 646.28, 26],
  ["M9", 686.28, 12], ["M9", 686.28, 14], ["M9", 686.28, 16], ["M9", 686.28, 18], ["M9", 686.28, 20], ["M9", 686.28, 22], ["M9", 686.28, 24], ["M9", 686.28, 26],
  ["M9", 726.28, 12], ["M9", 726.28, 14], ["M9", 726.28, 16], ["M9", 726.28, 18], ["M9", 726.28, 20], ["M9", 726.28, 22], ["M9", 726.28, 24], ["M9", 726.28, 26],
  ["M9", 766.28, 12], ["M9", 766.28, 14], ["M9", 766.28, 16], ["M9", 766.28, 18], ["M9", 766.28, 20], ["M9", 766.28, 22], ["M9", 766.28, 24], ["M9", 766.28, 26],
  ["M9", 806.28, 12], ["M9", 806.28, 14], ["M9", 806.28, 16], ["M9", 806.28, 18], ["M9", 806.28, 20], ["M9", 806.28, 22], ["M9", 806.28, 24], ["M9", 806.28, 26],
  ["M9", 846.28, 12], ["M9", 846.28, 14], ["M9", 846.28, 16], ["M9", 846.28, 18], ["M9", 846.28, 20], ["M9", 846.28, 22], ["M9", 846.28, 24], ["M9", 846.28, 26],
  ["M9", 886.28, 12], ["M9", 886.28, 14], ["M9", 886.28, 16], ["M9", 886.28, 18], ["M9", 886.28, 20], ["M9", 886.28, 22], ["M9", 886.28, 24], ["M9", 886.28, 26],
  ["M9", 926.28, 12], ["M9", 926.28, 14], ["M9", 926.28, 16], ["M9", 926.28, 18], ["M9", 926.28, 20], ["M9", 926.28, 22], ["M9", 926.28, 24], ["M9", 926.28, 26],
  ["M9", 966.28, 12], ["M9", 966.28, 14], ["M9", 966.28, 16], ["M9", 966.28, 18], ["M9", 966.28, 20], ["M9", 966.28, 22], ["M9", 966.28, 24], ["M9", 966.28, 26],
  ["M9", 1006.28, 12], ["M9", 1006.28, 14], ["M9", 1006.28, 16], ["M9", 1006.28, 18], ["M9", 1006.28, 20], ["M9", 1006.28, 22], ["M9", 1006.28, 24], ["M9", 1006.28, 26],
  ["M9", 1046.28, 12], ["M9", 1046.28, 14], ["M9", 1046.28, 16], ["M9", 1046.28, 18], ["M9", 1046.28, 20], ["M9", 1046.28, 22], ["M9", 1046.28, 24], ["M9", 1046.28, 26],
  ["M9", 6.28, 52], ["M9", 6.28, 54], ["M9", 6.28, 56], ["M9", 6.28, 58], ["M9", 6.28, 60], ["M9", 6.28, 62], ["M9", 6.28, 64], ["M9", 6.28, 66],
  ["M9", 46.28, 52], ["M9", 46.28, 54], ["M9", 46.28, 56], ["M9", 46.28, 58], ["M9", 46.28, 60], ["M9", 46.28, 62], ["M9", 46.28, 64], ["M9", 46.28, 66],
  ["M9", 86.28, 52], ["M9", 86.28, 54], ["M9", 86.28, 56], ["M9", 86.28, 58], ["M9", 86.28, 60], ["M9", 86.28, 62], ["M9", 86.28, 64], ["M9", 86.28, 66],
  ["M9", 126.28, 52], ["M9", 126.28, 54], ["M9", 126.28, 56], ["M9", 126.28, 58], ["M9", 126.28, 60], ["M9", 126.28, 62], ["M9", 126.28, 64], ["M9", 126.28, 66],
  ["M9", 166.28, 52], ["M9", 166.28, 54], ["M9", 166.28, 56], ["M9", 166.28, 58], ["M9", 166.28, 60], ["M9", 166.28, 62], ["M9", 166.28, 64], ["M9", 166.28, 66],
  ["M9", 206.28, 52], ["M9", 206.28, 54], ["M9", 206.28, 56], ["M9", 206.28, 58], ["M9", 206.28, 60], ["M9", 206.28, 62], ["M9", 206.28, 64], ["M9", 206.28, 66],
  ["M9", 246.28, 52], ["M9", 246.28, 54], ["M9", 246.28, 56], ["M9", 246.28, 58], ["M9", 246.28, 60], ["M9", 246.28, 62], ["M9", 246.28, 64], ["M9", 246.28, 66],
  ["M9", 286.28, 52], ["M9", 286.28, 54], ["M9", 286.28, 56], ["M9", 286.28, 58], ["M9", 286.28, 60], ["M9", 286.28, 62], ["M9", 286.28, 64], ["M9", 286.28, 66],
  ["M9", 326.28, 52], ["M9", 326.28, 54], ["M9", 326.28, 56], ["M9", 326.28, 58], ["M9", 326.28, 60], ["M9", 326.28, 62], ["M9", 326.28, 64], ["M9", 326.28, 66],
  ["M9", 366.28, 52], ["M9", 366.28, 54], ["M9", 366.28, 56], ["M9", 366.28, 58], ["M9", 366.28, 60], ["M9", 366.28, 62], ["M9", 366.28, 64], ["M9", 366.28, 66],
  ["M9", 406.28, 52], ["M9", 406.28, 54], ["M9", 406.28, 56], ["M9", 406.28, 58], ["M9", 406.28, 60], ["M9", 406.28, 62], ["M9", 406.28, 64], ["M9", 406.28, 66],
  ["M9", 446.28, 52], ["M9", 446.28, 54], ["M9", 446.28, 56], ["M9", 446.28, 58], ["M9", 446.28, 60], ["M9", 446.28, 62], ["M9", 446.28, 64], ["M9", 446.28, 66],
  ["M9", 486.28, 52], ["M9", 486.28, 54], ["M9", 486.28, 56], ["M9", 486.28, 58], ["M9", 486.28, 60], ["M9", 486.28, 62], ["M9", 486.28, 64], ["M9", 486.28, 66],
  ["M9", 526.28, 52], ["M9", 526.28, 54], ["M9", 526.28, 56], ["M9", 526.28, 58], ["M9", 526.28, 60], ["M9", 526.28, 62], ["M9", 526.28, 64], ["M9", 526.28, 66],
  ["M9", 566.28, 52], ["M9", 566.28, 54], ["M9", 566.28, 56], ["M9", 566.28, 58], ["M9", 566.28, 60], ["M9", 566.28, 62], ["M9", 566.28, 64], ["M9", 566.28, 66],
  ["M9", 606.28, 52], ["M9", 606.28, 54], ["M9", 606.28, 56], ["M9", 606.28, 58], ["M9", 606.28, 60], ["M9", 606.28, 62], ["M9", 606.28, 64], ["M9", 606.28, 66],
  ["M9", 646.28, 52], ["M9", 646.28, 54], ["M9", 646.28, 56], ["M9", 646.28, 58], ["M9", 646.28, 60], ["M9", 646.28, 62], ["M9", 646.28, 64], ["M9", 646.28, 66],
  ["M9", 686.28, 52], ["M9", 686.28, 54], ["M9", 686.28, 56], ["M9", 686.28, 58], ["M9", 686.28, 60], ["M9", 686.28, 62], ["M9", 686.28, 64], ["M9", 686.28, 66],
  ["M9", 726.28, 52], ["M9", 726.28, 54], ["M9", 726.28, 56], ["M9", 726.28, 58], ["M9", 726.28, 60], ["M9", 726.28, 62], ["M9", 726.28, 64], ["M9", 726.28, 66],
  ["M9", 766.28, 52], ["M9", 766.28, 54], ["M9", 766.28, 56], ["M9", 766.28, 58], ["M9", 766.28, 60], ["M9", 766.28, 62], ["M9", 766.28, 64], ["M9", 766.28, 66],
  ["M9", 806.28, 52], ["M9", 806.28, 54], ["M9", 806.28, 56], ["M9", 806.28, 58], ["M9", 806.28, 60], ["M9", 806.28, 62], ["M9", 806.28, 64], ["M9", 806.28, 66],
  ["M9", 846.28, 52], ["M9", 846.28, 54], ["M9", 846.28, 56], ["M9", 846.28, 58], ["M9", 846.28, 60], ["M9", 846.28, 62], ["M9", 846.28, 64], ["M9", 846.28, 66],
  ["M9", 886.28, 52], ["M9", 886.28, 54], ["M9", 886.28, 56], ["M9", 886.28, 58], ["M9", 886.28, 60], ["M9", 886.28, 62], ["M9", 886.28, 64], ["M9", 886.28, 66],
  ["M9", 926.28, 52], ["M9", 926.28, 54], ["M9", 926.28, 56], ["M9", 926.28, 58], ["M9", 926.28, 60], ["M9", 926.28, 62], ["M9", 926.28, 64], ["M9", 926.28, 66],
  ["M9", 966.28, 52], ["M9", 966.28, 54], ["M9", 966.28, 56], ["M9", 966.28, 58], ["M9", 966.28, 60], ["M9", 966.28, 62], ["M9", 966.28, 64], ["M9", 966.28, 66],
  ["M9", 1006.28, 52], ["M9", 1006.28, 54], ["M9", 1006.28, 56], ["M9", 1006.28, 58], ["M9", 1006.28, 60], ["M9", 1006.28, 62], ["M9", 1006.28, 64], ["M9", 1006.28, 66],
  ["M9", 1046.28, 52], ["M9", 1046.28, 54], ["M9", 1046.28, 56], ["M9", 1046.28, 58], ["M9", 1046.28, 60], ["M9", 1046.28, 62], ["M9", 1046.28, 64], ["M9", 1046.28, 66],
  ["M9", 6.28, 92], ["M9", 6.28, 94], ["M9", 6.28, 96], ["M9", 6.28, 98], ["M9", 6.28, 100], ["M9", 6.28, 102], ["M9", 6.28, 104], ["M9", 6.28, 106],
  ["M9", 46.28, 92], ["M9", 46.28, 94], ["M9", 46.28, 96], ["M9", 46.28, 98], ["M9", 46.28, 100], ["M9", 46.28, 102], ["M9", 46.28, 104], ["M9", 46.28, 106],
  ["M9", 86.28, 92], ["M9", 86.28, 94], ["M9", 86.28, 96], ["M9", 86.28, 98], ["M9", 86.28, 100], ["M9", 86.28, 102], ["M9", 86.28, 104], ["M9", 86.28, 106],
  ["M9", 126.28, 92], ["M9", 126.28, 94], ["M9", 126.28, 96], ["M9", 126.28, 98], ["M9", 126.28, 100], ["M9", 126.28, 102], ["M9", 126.28, 104], ["M9", 126.28, 106],
  ["M9", 166.28, 92], ["M9", 166.28, 94], ["M9", 166.28, 96], ["M9", 166.28, 98], ["M9", 166.28, 100], ["M9", 166.28, 102], ["M9", 166.28, 104], ["M9", 166.28, 106],
  ["M9", 206.28, 92], ["M9", 206.28, 94], ["M9", 206.28, 96], ["M9", 206.28, 98], ["M9", 206.28, 100], ["M9", 206.28, 102], ["M9", 206.28, 104], ["M9", 206.28, 106],
  ["M9", 246.28, 92], ["M9", 246.28, 94], ["M9", 246.28, 96], ["M9", 246.28, 98], ["M9", 246.28, 100], ["M9", 246.28, 102], ["M9", 246.28, 104], ["M9", 246.28, 106],
  ["M9", 286.28, 92], ["M9", 286.28, 94], ["M9", 286.28, 96], ["M9", 286.28, 98], ["M9", 286.28, 100], ["M9", 286.28, 102], ["M9", 286.28, 104], ["M9", 286.28, 106],
  ["M9", 326.28, 92], ["M9", 326.28, 94], ["M9", 326.28, 96], ["M9", 326.28, 98], ["M9", 326.28, 100], ["M9", 326.28, 102], ["M9", 326.28, 104], ["M9", 326.28, 106],
  ["M9", 366.28, 92], ["M9", 366.28, 94], ["M9", 366.28, 96], ["M9", 366.28, 98], ["M9", 366.28, 100], ["M9", 366.28, 102], ["M9", 366.28, 104], ["M9", 366.28, 106],
  ["M9", 406.28, 92], ["M9", 406.28, 94], ["M9", 406.28, 96], ["M9", 406.28, 98], ["M9", 406.28, 100], ["M9", 406.28, 102], ["M9", 406.28, 104], ["M9", 406.28, 106],
  ["M9", 446.28, 92], ["M9", 446.28, 94], ["M9", 446.28, 96], ["M9", 446.28, 98], ["M9", 446.28, 100], ["M9", 446.28, 102], ["M9", 446.28, 104], ["M9", 446.28, 106],
  ["M9", 486.28, 92], ["M9", 486.28, 94], ["M9", 486.28, 96], ["M9", 486.28, 98], ["M9", 486.28, 100], ["M9", 486.28, 102], ["M9", 486.28, 104], ["M9", 486.28, 106],
  ["M9", 526.28, 92], ["M9", 526.28, 94], ["M9", 526.28, 96], ["M9", 526.28, 98], ["M9", 526.28, 100], ["M9", 526.28, 102], ["M9", 526.28, 104], ["M9", 526.28, 106],
  ["M9", 566.28, 92], ["M9", 566.28, 94], ["M9", 566.28, 96], ["M9", 566.28, 98], ["M9", 566.28, 100], ["M9", 566.28, 102], ["M9", 566.28, 104], ["M9", 566.28, 106],
  ["M9", 606.28, 92], ["M9", 606.28, 94], ["M9", 606.28, 96], ["M9", 606.28, 98], ["M9", 606.28, 100], ["M9", 606.28, 102], ["M9", 606.28, 104], ["M9", 606.28, 106],
  ["M9", 646.28, 92], ["M9", 646.28, 94], ["M9", 646.28, 96], ["M9", 646.28, 98], ["M9", 646.28, 100], ["M9", 646.28, 102], ["M9", 646.28, 104], ["M9", 646.28, 106],
  ["M9", 686.28, 92], ["M9", 686.28, 94], ["M9", 686.28, 96], ["M9", 686.28, 98], ["M9", 686.28, 100], ["M9", 686.28, 102], ["M9", 686.28, 104], ["M9", 686.28, 106],
  ["M9", 726.28, 92], ["M9", 726.28, 94], ["M9", 726.28, 96], ["M9", 726.28, 98], ["M9", 726.28, 100], ["M9", 726.28, 102], ["M9", 726.28, 104], ["M9", 726.28, 106],
  ["M9", 766.28, 92], ["M9", 766.28, 94], ["M9", 766.28, 96], ["M9", 766.28, 98], ["M9", 766.28, 100], ["M9", 766.28, 102], ["M9", 766.28, 104], ["M9", 766.28, 106],
  ["M9", 806.28, 92], ["M9", 806.28, 94], ["M9", 806.28, 96], ["M9", 806.28, 98], ["M9", 806.28, 100], ["M9", 806.28, 102], ["M9", 806.28, 104], ["M9", 806.28, 106],
  ["M9", 846.28, 92], ["M9", 846.28, 94], ["M9", 846.28, 96], ["M9", 846.28, 98], ["M9", 846.28, 100], ["M9", 846.28, 102], ["M9", 846.28, 104], ["M9", 846.28, 106],
  ["M9", 886.28, 92], ["M9", 886.28, 94], ["M9", 886.28, 96], ["M9", 886.28, 98], ["M9", 886.28, 100], ["M9", 886.28, 102], ["M9", 886.28, 104], ["M9", 886.28, 106],
  ["M9", 926.28, 92], ["M9", 926.28, 94], ["M9", 926.28, 96], ["M9", 926.28, 98], ["M9", 926.28, 100], ["M9", 926.28, 102], ["M9", 926.28, 104], ["M9", 926.28, 106],
  ["M9", 966.28, 92], ["M9", 966.28, 94], ["M9", 966.28, 96], ["M9", 966.28, 98], ["M9", 966.28, 100], ["M9", 966.28, 102], ["M9", 966.28, 104], ["M9", 966.28, 106],
  ["M9", 1006.28, 92], ["M9", 1006.28, 94], ["M9", 1006.28, 96], ["M9", 1006.28, 98], ["M9", 1006.28, 100], ["M9", 1006.28, 102], ["M9", 1006.28, 104], ["M9", 1006.28, 106],
  ["M9", 1046.28, 92], ["M9", 1046.28, 94], ["M9", 1046.28, 96], ["M9", 1046.28, 98], ["M9", 1046.28, 100], ["M9", 1046.28, 102], ["M9", 1046.28, 104], ["M9", 1046.28, 106],
]
sources.VSS = [
  ["M9", 23.08, 32], ["M9", 23.08, 34], ["M9", 23.08, 36], ["M9", 23.08, 38], ["M9", 23.08, 40], ["M9", 23.08, 42], ["M9", 23.08, 44], ["M9", 23.08, 46],
  ["M9", 63.08, 32], ["M9", 63.08, 34], ["M9", 63.08, 36], ["M9", 63.08, 38], ["M9", 63.08, 40], ["M9", 63.08, 42], ["M9", 63.08, 44], ["M9", 63.08, 46],
  ["M9", 103.08, 32], ["M9", 103.08, 34], ["M9", 103.08, 36], ["M9", 103.08, 38], ["M9", 103.08, 40], ["M9", 103.08, 42], ["M9", 103.08, 44], ["M9", 103.08, 46],
  ["M9", 143.08, 32], ["M9", 143.08, 34], ["M9", 143.08, 36], ["M9", 143.08, 38], ["M9", 143.08, 40], ["M9", 143.08, 42], ["M9", 143.08, 44], ["M9", 143.08, 46],
  ["M9", 183.08, 32], ["M9", 183.08, 34], ["M9", 183.08, 36], ["M9", 183.08, 38], ["M9", 183.08, 40], ["M9", 183.08, 42], ["M9", 183.08, 44], ["M9", 183.08, 46],
  ["M9", 223.08, 32], ["M9", 223.08, 34], ["M9", 223.08, 36], ["M9", 223.08, 38], ["M9", 223.08, 40], ["M9", 223.08, 42], ["M9", 223.08, 44], ["M9", 223.08, 46],
  ["M9", 263.08, 32], ["M9", 263.08, 34], ["M9", 263.08, 36], ["M9", 263.08, 38], ["M9", 263.08, 40], ["M9", 263.08, 42], ["M9", 263.08, 44], ["M9", 263.08, 46],
  ["M9", 303.08, 32], ["M9", 303.08, 34], ["M9", 303.08, 36], ["M9", 303.08, 38], ["M9", 303.08, 40], ["M9", 303.08, 42], ["M9", 303.08, 44], ["M9", 303.08, 46],
  ["M9", 343.08, 32], ["M9", 343.08, 34], ["M9", 343.08, 36], ["M9", 343.08, 38], ["M9", 343.08, 40], ["M9", 343.08, 42], ["M9", 343.08, 44], ["M9", 343.08, 46],
  ["M9", 383.08, 32], ["M9", 383.08, 34], ["M9", 383.08, 36], ["M9", 383.08, 38], ["M9", 383.08, 40], ["M9", 383.08, 42], ["M9", 383.08, 44], ["M9", 383.08, 46],
  ["M9", 423.08, 32], ["M9", 423.08, 34], ["M9", 423.08, 36], ["M9", 423.08, 38], ["M9", 423.08, 40], ["M9", 423.08, 42], ["M9", 423.08, 44], ["M9", 423.08, 46],
  ["M9", 463.08, 32], ["M9", 463.08, 34], ["M9", 463.08, 36], ["M9", 463.08, 38], ["M9", 463.08, 40], ["M9", 463.08, 42], ["M9", 463.08, 44], ["M9", 463.08, 46],
  ["M9", 503.08, 32], ["M9", 503.08, 34], ["M9", 503.08, 36], ["M9", 503.08, 38], ["M9", 503.08, 40], ["M9", 503.08, 42], ["M9", 503.08, 44], ["M9", 503.08, 46],
  ["M9", 543.08, 32], ["M9", 543.08, 34], ["M9", 543.08, 36], ["M9", 543.08, 38], ["M9", 543.08, 40], ["M9", 543.08, 42], ["M9", 543.08, 44], ["M9", 543.08, 46],
  ["M9", 583.08, 32], ["M9", 583.08, 34], ["M9", 583.08, 36], ["M9", 583.08, 38], ["M9", 583.08, 40], ["M9", 583.08, 42], ["M9", 583.08, 44], ["M9", 583.08, 46],
  ["M9", 623.08, 32], ["M9", 623.08, 34], ["M9", 623.08, 36], ["M9", 623.08, 38], ["M9", 623.08, 40], ["M9", 623.08, 42], ["M9", 623.08, 44], ["M9", 623.08, 46],
  ["M9", 663.08, 32], ["M9", 663.08, 34], ["M9", 663.08, 36], ["M9", 663.08, 38], ["M9", 663.08, 40], ["M9", 663.08, 42], ["M9", 663.08, 44], ["M9", 663.08, 46],
  ["M9", 703.08, 32], ["M9", 703.08, 34], ["M9", 703.08, 36], ["M9", 703.08, 38], ["M9", 703.08, 40], ["M9", 703.08, 42], ["M9", 703.08, 44], ["M9", 703.08, 46],
  ["M9", 743.08, 32], ["M9", 743.08, 34], ["M9", 743.08, 36], ["M9", 743.08, 38], ["M9", 743.08, 40], ["M9", 743.08, 42], ["M9", 743.08, 44], ["M9", 743.08, 46],
  ["M9", 783.08, 32], ["M9", 783.08, 34], ["M9", 783.08, 36], ["M9", 783.08, 38], ["M9", 783.08, 40], ["M9", 783.08, 42], ["M9", 783.08, 44], ["M9", 783.08, 46],
  ["M9", 823.08, 32], ["M9", 823.08, 34], ["M9", 823.08, 36], ["M9", 823.08, 38], ["M9", 823.08, 40], ["M9", 823.08, 42], ["M9", 823.08, 44], ["M9", 823.08, 46],
  ["M9", 863.08, 32], ["M9", 863.08, 34], ["M9", 863.08, 36], ["M9", 863.08, 38], ["M9", 863.08, 40], ["M9", 863.08, 42], ["M9", 863.08, 44], ["M9", 863.08, 46],
  ["M9", 903.08, 32], ["M9", 903.08, 34], ["M9", 903.08, 36], ["M9", 903.08, 38], ["M9", 903.08, 40], ["M9", 903.08, 42], ["M9", 903.08, 44], ["M9", 903.08, 46],
  ["M9", 943.08, 32], ["M9", 943.08, 34], ["M9", 943.08, 36], ["M9", 943.08, 38], ["M9", 943.08, 40], ["M9", 943.08, 42], ["M9", 943.08, 44], ["M9", 943.08, 46],
  ["M9", 983.08, 32], ["M9", 983.08, 34], ["M9", 983.08, 36], ["M9", 983.08, 38], ["M9", 983.08, 40], ["M9", 983.08, 42], ["M9", 983.08, 44], ["M9", 983.08, 46],
  ["M9", 1023.08, 32], ["M9", 1023.08, 34], ["M9", 1023.08, 36], ["M9", 1023.08, 38], ["M9", 1023.08, 40], ["M9", 1023.08, 42], ["M9", 1023.08, 44], ["M9", 1023.08, 46],
  ["M9", 23.08, 72], ["M9", 23.08, 74], ["M9", 23.08, 76], ["M9", 23.08, 78], ["M9", 23.08, 80], ["M9", 23.08, 82], ["M9", 23.08, 84], ["M9", 23.08, 86],
  ["M9", 63.08, 72], ["M9", 63.08, 74], ["M9", 63.08, 76], ["M9", 63.08, 78], ["M9", 63.08, 80], ["M9", 63.08, 82], ["M9", 63.08, 84], ["M9", 63.08, 86],
  ["M9", 103.08, 72], ["M9", 103.08, 74], ["M9", 103.08, 76], ["M9", 103.08, 78], ["M9", 103.08, 80], ["M9", 103.08, 82], ["M9", 103.08, 84], ["M9", 103.08, 86],
  ["M9", 143.08, 72], ["M9", 143.08, 74], ["M9", 143.08, 76], ["M9", 143.08, 78], ["M9", 143.08, 80], ["M9", 143.08, 82], ["M9", 143.08, 84], ["M9", 143.08, 86],
  ["M9", 183.08, 72], ["M9", 183.08, 74], ["M9", 183.08, 76], ["M9", 183.08, 78], ["M9", 183.08, 80], ["M9", 183.08, 82], ["M9", 183.08, 84], ["M9", 183.08, 86],
  ["M9", 223.08, 72], ["M9", 223.08, 74], ["M9", 223.08, 76], ["M9", 223.08, 78], ["M9", 223.08, 80], ["M9", 223.08, 82], ["M9", 223.08, 84], ["M9", 223.08, 86],
  ["M9", 263.08, 72], ["M9", 263.08, 74], ["M9", 263.08, 76], ["M9", 263.08, 78], ["M9", 263.08, 80], ["M9", 263.08, 82], ["M9", 263.08, 84], ["M9", 263.08, 86],
  ["M9", 303.08, 72], ["M9", 303.08, 74], ["M9", 303.08, 76], ["M9", 303.08, 78], ["M9", 303.08, 80], ["M9", 303.08, 82], ["M9", 303.08, 84], ["M9", 303.08, 86],
  ["M9", 343.08, 72], ["M9", 343.08, 74], ["M9", 343.08, 76], ["M9", 343.08, 78], ["M9", 343.08, 80], ["M9", 343.08, 82], ["M9", 343.08, 84], ["M9", 343.08, 86],
  ["M9", 383.08, 72], ["M9", 383.08, 74], ["M9", 383.08, 76], ["M9", 383.08, 78], ["M9", 383.08, 80], ["M9", 383.08, 82], ["M9", 383.08, 84], ["M9", 383.08, 86],
  ["M9", 423.08, 72], ["M9", 423.08, 74], ["M9", 423.08, 76], ["M9", 423.08, 78], ["M9", 423.08, 80], ["M9", 423.08, 82], ["M9", 423.08, 84], ["M9", 423.08, 86],
  ["M9", 463.08, 72], ["M9", 463.08, 74], ["M9", 463.08, 76], ["M9", 463.08, 78], ["M9", 463.08, 80], ["M9", 463.08, 82], ["M9", 463.08, 84], ["M9", 463.08, 86],
  ["M9", 503.08, 72], ["M9", 503.08, 74], ["M9", 503.08, 76], ["M9", 503.08, 78], ["M9", 503.08, 80], ["M9", 503.08, 82], ["M9", 503.08, 84], ["M9", 503.08, 86],
  ["M9", 543.08, 72], ["M9", 543.08, 74], ["M9", 543.08, 76], ["M9", 543.08, 78], ["M9", 543.08, 80], ["M9", 543.08, 82], ["M9", 543.08, 84], ["M9", 543.08, 86],
  ["M9", 583.08, 72], ["M9", 583.08, 74], ["M9", 583.08, 76], ["M9", 583.08, 78], ["M9", 583.08, 80], ["M9", 583.08, 82], ["M9", 583.08, 84], ["M9", 583.08, 86],
  ["M9", 623.08, 72], ["M9", 623.08, 74], ["M9", 623.08, 76], ["M9", 623.08, 78], ["M9", 623.08, 80], ["M9", 623.08, 82], ["M9", 623.08, 84], ["M9", 623.08, 86],
  ["M9", 663.08, 72], ["M9", 663.08, 74], ["M9", 663.08, 76], ["M9", 663.08, 78], ["M9", 663.08, 80], ["M9", 663.08, 82], ["M9", 663.08, 84], ["M9", 663.08, 86],
  ["M9", 703.08, 72], ["M9", 703.08, 74], ["M9", 703.08, 76], ["M9", 703.08, 78], ["M9", 703.08, 80], ["M9", 703.08, 82], ["M9", 703.08, 84], ["M9", 703.08, 86],
  ["M9", 743.08, 72], ["M9", 743.08, 74], ["M9", 743.08, 76], ["M9", 743.08, 78], ["M9", 743.08, 80], ["M9", 743.08, 82], ["M9", 743.08, 84], ["M9", 743.08, 86],
  ["M9", 783.08, 72], ["M9", 783.08, 74], ["M9", 783.08, 76], ["M9", 783.08, 78], ["M9", 783.08, 80], ["M9", 783.08, 82], ["M9", 783.08, 84], ["M9", 783.08, 86],
  ["M9", 823.08, 72], ["M9", 823.08, 74], ["M9", 823.08, 76], ["M9", 823.08, 78], ["M9", 823.08, 80], ["M9", 823.08, 82], ["M9", 823.08, 84], ["M9", 823.08, 86],
  ["M9", 863.08, 72], ["M9", 863.08, 74], ["M9", 863.08, 76], ["M9", 863.08, 78], ["M9", 863.08, 80], ["M9", 863.08, 82], ["M9", 863.08, 84], ["M9", 863.08, 86],
  ["M9", 903.08, 72], ["M9", 903.08, 74], ["M9", 903.08, 76], ["M9", 903.08, 78], ["M9", 903.08, 80], ["M9", 903.08, 82], ["M9", 903.08, 84], ["M9", 903.08, 86],
  ["M9", 943.08, 72], ["M9", 943.08, 74], ["M9", 943.08, 76], ["M9", 943.08, 78], ["M9", 943.08, 80], ["M9", 943.08, 82], ["M9", 943.08, 84], ["M9", 943.08, 86],
  ["M9", 983.08, 72], ["M9", 983.08, 74], ["M9", 983.08, 76], ["M9", 983.08, 78], ["M9", 983.08, 80], ["M9", 983.08, 82], ["M9", 983.08, 84], ["M9", 983.08, 86],
  ["M9", 1023.08, 72], ["M9", 1023.08, 74], ["M9", 1023.08, 76], ["M9", 1023.08, 78], ["M9", 1023.08, 80], ["M9", 1023.08, 82], ["M9", 1023.08, 84], ["M9", 1023.08, 86],
  ["M9", 23.08, 112], ["M9", 23.08, 114], ["M9", 23.08, 116], ["M9", 23.08, 118], ["M9", 23.08, 120], ["M9", 23.08, 122], ["M9", 23.08, 124], ["M9", 23.08, 126],
  ["M9", 63.08, 112], ["M9", 63.08, 114], ["M9", 63.08, 116], ["M9", 63.08, 118], ["M9", 63.08, 120], ["M9", 63.08, 122], ["M9", 63.08, 124], ["M9", 63.08, 126],
  ["M9", 103.08, 112], ["M9", 103.08, 114], ["M9", 103.08, 116], ["M9", 103.08, 118], ["M9", 103.08, 120], ["M9", 103.08, 122], ["M9", 103.08, 124], ["M9", 103.08, 126],
  ["M9", 143.08, 112], ["M9", 143.08, 114], ["M9", 143.08, 116], ["M9", 143.08, 118], ["M9", 143.08, 120], ["M9", 143.08, 122], ["M9", 143.08, 124], ["M9", 143.08, 126],
  ["M9", 183.08, 112], ["M9", 183.08, 114], ["M9", 183.08, 116], ["M9", 183.08, 118], ["M9", 183.08, 120], ["M9", 183.08, 122], ["M9", 183.08, 124], ["M9", 183.08, 126],
  ["M9", 223.08, 112], ["M9", 223.08, 114], ["M9", 223.08, 116], ["M9", 223.08, 118], ["M9", 223.08, 120], ["M9", 223.08, 122], ["M9", 223.08, 124], ["M9", 223.08, 126],
  ["M9", 263.08, 112], ["M9", 263.08, 114], ["M9", 263.08, 116], ["M9", 263.08, 118], ["M9", 263.08, 120], ["M9", 263.08, 122], ["M9", 263.08, 124], ["M9", 263.08, 126],
  ["M9", 303.08, 112], ["M9", 303.08, 114], ["M9", 303.08, 116], ["M9", 303.08, 118], ["M9", 303.08, 120], ["M9", 303.08, 122], ["M9", 303.08, 124], ["M9", 303.08, 126],
  ["M9", 343.08, 112], ["M9", 343.08, 114], ["M9", 343.08, 116], ["M9", 343.08, 118], ["M9", 343.08, 120], ["M9", 343.08, 122], ["M9", 343.08, 124], ["M9", 343.08, 126],
  ["M9", 383.08, 112], ["M9", 383.08, 114], ["M9", 383.08, 116], ["M9", 383.08, 118], ["M9", 383.08, 120], ["M9", 383.08, 122], ["M9", 383.08, 124], ["M9", 383.08, 126],
  ["M9", 423.08, 112], ["M9", 423.08, 114], ["M9", 423.08, 116], ["M9", 423.08, 118], ["M9", 423.08, 120], ["M9", 423.08, 122], ["M9", 423.08, 124], ["M9", 423.08, 126],
  ["M9", 463.08, 112], ["M9", 463.08, 114], ["M9", 463.08, 116], ["M9", 463.08, 118], ["M9", 463.08, 120], ["M9", 463.08, 122], ["M9", 463.08, 124], ["M9", 463.08, 126],
  ["M9", 503.08, 112], ["M9", 503.08, 114], ["M9", 503.08, 116], ["M9", 503.08, 118], ["M9", 503.08, 120], ["M9", 503.08, 122], ["M9", 503.08, 124], ["M9", 503.08, 126],
  ["M9", 543.08, 112], ["M9", 543.08, 114], ["M9", 543.08, 116], ["M9", 543.08, 118], ["M9", 543.08, 120], ["M9", 543.08, 122], ["M9", 543.08, 124], ["M9", 543.08, 126],
  ["M9", 583.08, 112], ["M9", 583.08, 114], ["M9", 583.08, 116], ["M9", 583.08, 118], ["M9", 583.08, 120], ["M9", 583.08, 122], ["M9", 583.08, 124], ["M9", 583.08, 126],
  ["M9", 623.08, 112], ["M9", 623.08, 114], ["M9", 623.08, 116], ["M9", 623.08, 118], ["M9", 623.08, 120], ["M9", 623.08, 122], ["M9", 623.08, 124], ["M9", 623.08, 126],
  ["M9", 663.08, 112], ["M9", 663.08, 114], ["M9", 663.08, 116], ["M9", 663.08, 118], ["M9", 663.08, 120], ["M9", 663.08, 122], ["M9", 663.08, 124], ["M9", 663.08, 126],
  ["M9", 703.08, 112], ["M9", 703.08, 114], ["M9", 703.08, 116], ["M9", 703.08, 118], ["M9", 703.08, 120], ["M9", 703.08, 122], ["M9", 703.08, 124], ["M9", 703.08, 126],
  ["M9", 743.08, 112], ["M9", 743.08, 114], ["M9", 743.08, 116], ["M9", 743.08, 118], ["M9", 743.08, 120], ["M9", 743.08, 122], ["M9", 743.08, 124], ["M9", 743.08, 126],
  ["M9", 783.08, 112], ["M9", 783.08, 114], ["M9", 783.08, 116], ["M9", 783.08, 118], ["M9", 783.08, 120], ["M9", 783.08, 122], ["M9", 783.08, 124], ["M9", 783.08, 126],
  ["M9", 823.08, 112], ["M9", 823.08, 114], ["M9", 823.08, 116], ["M9", 823.08, 118], ["M9", 823.08, 120], ["M9", 823.08, 122], ["M9", 823.08, 124], ["M9", 823.08, 126],
  ["M9", 863.08, 112], ["M9", 863.08, 114], ["M9", 863.08, 116], ["M9", 863.08, 118], ["M9", 863.08, 120], ["M9", 863.08, 122], ["M9", 863.08, 124], ["M9", 863.08, 126],
  ["M9", 903.08, 112], ["M9", 903.08, 114], ["M9", 903.08, 116], ["M9", 903.08, 118], ["M9", 903.08, 120], ["M9", 903.08, 122], ["M9", 903.08, 124], ["M9", 903.08, 126],
  ["M9", 943.08, 112], ["M9", 943.08, 114], ["M9", 943.08, 116], ["M9", 943.08, 118], ["M9", 943.08, 120], ["M9", 943.08, 122], ["M9", 943.08, 124], ["M9", 943.08, 126],
  ["M9", 983.08, 112], ["M9", 983.08, 114], ["M9", 983.08, 116], ["M9", 983.08, 118], ["M9", 983.08, 120], ["M9", 983.08, 122], ["M9", 983.08, 124], ["M9", 983.08, 126],
  ["M9", 1023.08, 112], ["M9", 1023.08, 114], ["M9", 1023.08, 116], ["M9", 1023.08, 118], ["M9", 1023.08, 120], ["M9", 1023.08, 122], ["M9", 1023.08, 124], ["M9", 1023.08, 126],
]
