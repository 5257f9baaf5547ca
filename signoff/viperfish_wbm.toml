include = "signoff/viperfish_wbm.limits.toml"
design = "designs/viperfish_wbm.json"

[files]
synth = "build/viperfish_wbm/results/asap7/viperfish_wbm/base/1_2_yosys.v"
odb = "build/viperfish_wbm/results/asap7/viperfish_wbm/eco/6_final.odb"
gds = "build/viperfish_wbm/results/asap7/viperfish_wbm/eco/6_final.gds"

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
gds = "build/wbm_engine/results/asap7/wbm_engine/hold/6_final.gds"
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
# rail every 5 um. The source lists are written by scripts/bump_sources.py.
sources.VDD = [
  ["M9", 5.58, 12], ["M9", 5.58, 14], ["M9", 5.58, 16], ["M9", 5.58, 18], ["M9", 5.58, 20], ["M9", 5.58, 22], ["M9", 5.58, 24], ["M9", 5.58, 26],
  ["M9", 45.58, 12], ["M9", 45.58, 14], ["M9", 45.58, 16], ["M9", 45.58, 18], ["M9", 45.58, 20], ["M9", 45.58, 22], ["M9", 45.58, 24], ["M9", 45.58, 26],
  ["M9", 85.58, 12], ["M9", 85.58, 14], ["M9", 85.58, 16], ["M9", 85.58, 18], ["M9", 85.58, 20], ["M9", 85.58, 22], ["M9", 85.58, 24], ["M9", 85.58, 26],
  ["M9", 125.58, 12], ["M9", 125.58, 14], ["M9", 125.58, 16], ["M9", 125.58, 18], ["M9", 125.58, 20], ["M9", 125.58, 22], ["M9", 125.58, 24], ["M9", 125.58, 26],
  ["M9", 165.58, 12], ["M9", 165.58, 14], ["M9", 165.58, 16], ["M9", 165.58, 18], ["M9", 165.58, 20], ["M9", 165.58, 22], ["M9", 165.58, 24], ["M9", 165.58, 26],
  ["M9", 205.58, 12], ["M9", 205.58, 14], ["M9", 205.58, 16], ["M9", 205.58, 18], ["M9", 205.58, 20], ["M9", 205.58, 22], ["M9", 205.58, 24], ["M9", 205.58, 26],
  ["M9", 245.58, 12], ["M9", 245.58, 14], ["M9", 245.58, 16], ["M9", 245.58, 18], ["M9", 245.58, 20], ["M9", 245.58, 22], ["M9", 245.58, 24], ["M9", 245.58, 26],
  ["M9", 285.58, 12], ["M9", 285.58, 14], ["M9", 285.58, 16], ["M9", 285.58, 18], ["M9", 285.58, 20], ["M9", 285.58, 22], ["M9", 285.58, 24], ["M9", 285.58, 26],
  ["M9", 325.58, 12], ["M9", 325.58, 14], ["M9", 325.58, 16], ["M9", 325.58, 18], ["M9", 325.58, 20], ["M9", 325.58, 22], ["M9", 325.58, 24], ["M9", 325.58, 26],
  ["M9", 365.58, 12], ["M9", 365.58, 14], ["M9", 365.58, 16], ["M9", 365.58, 18], ["M9", 365.58, 20], ["M9", 365.58, 22], ["M9", 365.58, 24], ["M9", 365.58, 26],
  ["M9", 405.58, 12], ["M9", 405.58, 14], ["M9", 405.58, 16], ["M9", 405.58, 18], ["M9", 405.58, 20], ["M9", 405.58, 22], ["M9", 405.58, 24], ["M9", 405.58, 26],
  ["M9", 445.58, 12], ["M9", 445.58, 14], ["M9", 445.58, 16], ["M9", 445.58, 18], ["M9", 445.58, 20], ["M9", 445.58, 22], ["M9", 445.58, 24], ["M9", 445.58, 26],
  ["M9", 485.58, 12], ["M9", 485.58, 14], ["M9", 485.58, 16], ["M9", 485.58, 18], ["M9", 485.58, 20], ["M9", 485.58, 22], ["M9", 485.58, 24], ["M9", 485.58, 26],
  ["M9", 525.58, 12], ["M9", 525.58, 14], ["M9", 525.58, 16], ["M9", 525.58, 18], ["M9", 525.58, 20], ["M9", 525.58, 22], ["M9", 525.58, 24], ["M9", 525.58, 26],
  ["M9", 565.58, 12], ["M9", 565.58, 14], ["M9", 565.58, 16], ["M9", 565.58, 18], ["M9", 565.58, 20], ["M9", 565.58, 22], ["M9", 565.58, 24], ["M9", 565.58, 26],
  ["M9", 605.58, 12], ["M9", 605.58, 14], ["M9", 605.58, 16], ["M9", 605.58, 18], ["M9", 605.58, 20], ["M9", 605.58, 22], ["M9", 605.58, 24], ["M9", 605.58, 26],
  ["M9", 645.58, 12], ["M9", 645.58, 14], ["M9", 645.58, 16], ["M9", 645.58, 18], ["M9", 645.58, 20], ["M9", 645.58, 22], ["M9", 645.58, 24], ["M9", 645.58, 26],
  ["M9", 685.58, 12], ["M9", 685.58, 14], ["M9", 685.58, 16], ["M9", 685.58, 18], ["M9", 685.58, 20], ["M9", 685.58, 22], ["M9", 685.58, 24], ["M9", 685.58, 26],
  ["M9", 725.58, 12], ["M9", 725.58, 14], ["M9", 725.58, 16], ["M9", 725.58, 18], ["M9", 725.58, 20], ["M9", 725.58, 22], ["M9", 725.58, 24], ["M9", 725.58, 26],
  ["M9", 765.58, 12], ["M9", 765.58, 14], ["M9", 765.58, 16], ["M9", 765.58, 18], ["M9", 765.58, 20], ["M9", 765.58, 22], ["M9", 765.58, 24], ["M9", 765.58, 26],
  ["M9", 805.58, 12], ["M9", 805.58, 14], ["M9", 805.58, 16], ["M9", 805.58, 18], ["M9", 805.58, 20], ["M9", 805.58, 22], ["M9", 805.58, 24], ["M9", 805.58, 26],
  ["M9", 845.58, 12], ["M9", 845.58, 14], ["M9", 845.58, 16], ["M9", 845.58, 18], ["M9", 845.58, 20], ["M9", 845.58, 22], ["M9", 845.58, 24], ["M9", 845.58, 26],
  ["M9", 885.58, 12], ["M9", 885.58, 14], ["M9", 885.58, 16], ["M9", 885.58, 18], ["M9", 885.58, 20], ["M9", 885.58, 22], ["M9", 885.58, 24], ["M9", 885.58, 26],
  ["M9", 925.58, 12], ["M9", 925.58, 14], ["M9", 925.58, 16], ["M9", 925.58, 18], ["M9", 925.58, 20], ["M9", 925.58, 22], ["M9", 925.58, 24], ["M9", 925.58, 26],
  ["M9", 965.58, 12], ["M9", 965.58, 14], ["M9", 965.58, 16], ["M9", 965.58, 18], ["M9", 965.58, 20], ["M9", 965.58, 22], ["M9", 965.58, 24], ["M9", 965.58, 26],
  ["M9", 1005.58, 12], ["M9", 1005.58, 14], ["M9", 1005.58, 16], ["M9", 1005.58, 18], ["M9", 1005.58, 20], ["M9", 1005.58, 22], ["M9", 1005.58, 24], ["M9", 1005.58, 26],
  ["M9", 1045.58, 12], ["M9", 1045.58, 14], ["M9", 1045.58, 16], ["M9", 1045.58, 18], ["M9", 1045.58, 20], ["M9", 1045.58, 22], ["M9", 1045.58, 24], ["M9", 1045.58, 26],
  ["M9", 5.58, 52], ["M9", 5.58, 54], ["M9", 5.58, 56], ["M9", 5.58, 58], ["M9", 5.58, 60], ["M9", 5.58, 62], ["M9", 5.58, 64], ["M9", 5.58, 66],
  ["M9", 45.58, 52], ["M9", 45.58, 54], ["M9", 45.58, 56], ["M9", 45.58, 58], ["M9", 45.58, 60], ["M9", 45.58, 62], ["M9", 45.58, 64], ["M9", 45.58, 66],
  ["M9", 85.58, 52], ["M9", 85.58, 54], ["M9", 85.58, 56], ["M9", 85.58, 58], ["M9", 85.58, 60], ["M9", 85.58, 62], ["M9", 85.58, 64], ["M9", 85.58, 66],
  ["M9", 125.58, 52], ["M9", 125.58, 54], ["M9", 125.58, 56], ["M9", 125.58, 58], ["M9", 125.58, 60], ["M9", 125.58, 62], ["M9", 125.58, 64], ["M9", 125.58, 66],
  ["M9", 165.58, 52], ["M9", 165.58, 54], ["M9", 165.58, 56], ["M9", 165.58, 58], ["M9", 165.58, 60], ["M9", 165.58, 62], ["M9", 165.58, 64], ["M9", 165.58, 66],
  ["M9", 205.58, 52], ["M9", 205.58, 54], ["M9", 205.58, 56], ["M9", 205.58, 58], ["M9", 205.58, 60], ["M9", 205.58, 62], ["M9", 205.58, 64], ["M9", 205.58, 66],
  ["M9", 245.58, 52], ["M9", 245.58, 54], ["M9", 245.58, 56], ["M9", 245.58, 58], ["M9", 245.58, 60], ["M9", 245.58, 62], ["M9", 245.58, 64], ["M9", 245.58, 66],
  ["M9", 285.58, 52], ["M9", 285.58, 54], ["M9", 285.58, 56], ["M9", 285.58, 58], ["M9", 285.58, 60], ["M9", 285.58, 62], ["M9", 285.58, 64], ["M9", 285.58, 66],
  ["M9", 325.58, 52], ["M9", 325.58, 54], ["M9", 325.58, 56], ["M9", 325.58, 58], ["M9", 325.58, 60], ["M9", 325.58, 62], ["M9", 325.58, 64], ["M9", 325.58, 66],
  ["M9", 365.58, 52], ["M9", 365.58, 54], ["M9", 365.58, 56], ["M9", 365.58, 58], ["M9", 365.58, 60], ["M9", 365.58, 62], ["M9", 365.58, 64], ["M9", 365.58, 66],
  ["M9", 405.58, 52], ["M9", 405.58, 54], ["M9", 405.58, 56], ["M9", 405.58, 58], ["M9", 405.58, 60], ["M9", 405.58, 62], ["M9", 405.58, 64], ["M9", 405.58, 66],
  ["M9", 445.58, 52], ["M9", 445.58, 54], ["M9", 445.58, 56], ["M9", 445.58, 58], ["M9", 445.58, 60], ["M9", 445.58, 62], ["M9", 445.58, 64], ["M9", 445.58, 66],
  ["M9", 485.58, 52], ["M9", 485.58, 54], ["M9", 485.58, 56], ["M9", 485.58, 58], ["M9", 485.58, 60], ["M9", 485.58, 62], ["M9", 485.58, 64], ["M9", 485.58, 66],
  ["M9", 525.58, 52], ["M9", 525.58, 54], ["M9", 525.58, 56], ["M9", 525.58, 58], ["M9", 525.58, 60], ["M9", 525.58, 62], ["M9", 525.58, 64], ["M9", 525.58, 66],
  ["M9", 565.58, 52], ["M9", 565.58, 54], ["M9", 565.58, 56], ["M9", 565.58, 58], ["M9", 565.58, 60], ["M9", 565.58, 62], ["M9", 565.58, 64], ["M9", 565.58, 66],
  ["M9", 605.58, 52], ["M9", 605.58, 54], ["M9", 605.58, 56], ["M9", 605.58, 58], ["M9", 605.58, 60], ["M9", 605.58, 62], ["M9", 605.58, 64], ["M9", 605.58, 66],
  ["M9", 645.58, 52], ["M9", 645.58, 54], ["M9", 645.58, 56], ["M9", 645.58, 58], ["M9", 645.58, 60], ["M9", 645.58, 62], ["M9", 645.58, 64], ["M9", 645.58, 66],
  ["M9", 685.58, 52], ["M9", 685.58, 54], ["M9", 685.58, 56], ["M9", 685.58, 58], ["M9", 685.58, 60], ["M9", 685.58, 62], ["M9", 685.58, 64], ["M9", 685.58, 66],
  ["M9", 725.58, 52], ["M9", 725.58, 54], ["M9", 725.58, 56], ["M9", 725.58, 58], ["M9", 725.58, 60], ["M9", 725.58, 62], ["M9", 725.58, 64], ["M9", 725.58, 66],
  ["M9", 765.58, 52], ["M9", 765.58, 54], ["M9", 765.58, 56], ["M9", 765.58, 58], ["M9", 765.58, 60], ["M9", 765.58, 62], ["M9", 765.58, 64], ["M9", 765.58, 66],
  ["M9", 805.58, 52], ["M9", 805.58, 54], ["M9", 805.58, 56], ["M9", 805.58, 58], ["M9", 805.58, 60], ["M9", 805.58, 62], ["M9", 805.58, 64], ["M9", 805.58, 66],
  ["M9", 845.58, 52], ["M9", 845.58, 54], ["M9", 845.58, 56], ["M9", 845.58, 58], ["M9", 845.58, 60], ["M9", 845.58, 62], ["M9", 845.58, 64], ["M9", 845.58, 66],
  ["M9", 885.58, 52], ["M9", 885.58, 54], ["M9", 885.58, 56], ["M9", 885.58, 58], ["M9", 885.58, 60], ["M9", 885.58, 62], ["M9", 885.58, 64], ["M9", 885.58, 66],
  ["M9", 925.58, 52], ["M9", 925.58, 54], ["M9", 925.58, 56], ["M9", 925.58, 58], ["M9", 925.58, 60], ["M9", 925.58, 62], ["M9", 925.58, 64], ["M9", 925.58, 66],
  ["M9", 965.58, 52], ["M9", 965.58, 54], ["M9", 965.58, 56], ["M9", 965.58, 58], ["M9", 965.58, 60], ["M9", 965.58, 62], ["M9", 965.58, 64], ["M9", 965.58, 66],
  ["M9", 1005.58, 52], ["M9", 1005.58, 54], ["M9", 1005.58, 56], ["M9", 1005.58, 58], ["M9", 1005.58, 60], ["M9", 1005.58, 62], ["M9", 1005.58, 64], ["M9", 1005.58, 66],
  ["M9", 1045.58, 52], ["M9", 1045.58, 54], ["M9", 1045.58, 56], ["M9", 1045.58, 58], ["M9", 1045.58, 60], ["M9", 1045.58, 62], ["M9", 1045.58, 64], ["M9", 1045.58, 66],
  ["M9", 5.58, 92], ["M9", 5.58, 94], ["M9", 5.58, 96], ["M9", 5.58, 98], ["M9", 5.58, 100], ["M9", 5.58, 102], ["M9", 5.58, 104], ["M9", 5.58, 106],
  ["M9", 45.58, 92], ["M9", 45.58, 94], ["M9", 45.58, 96], ["M9", 45.58, 98], ["M9", 45.58, 100], ["M9", 45.58, 102], ["M9", 45.58, 104], ["M9", 45.58, 106],
  ["M9", 85.58, 92], ["M9", 85.58, 94], ["M9", 85.58, 96], ["M9", 85.58, 98], ["M9", 85.58, 100], ["M9", 85.58, 102], ["M9", 85.58, 104], ["M9", 85.58, 106],
  ["M9", 125.58, 92], ["M9", 125.58, 94], ["M9", 125.58, 96], ["M9", 125.58, 98], ["M9", 125.58, 100], ["M9", 125.58, 102], ["M9", 125.58, 104], ["M9", 125.58, 106],
  ["M9", 165.58, 92], ["M9", 165.58, 94], ["M9", 165.58, 96], ["M9", 165.58, 98], ["M9", 165.58, 100], ["M9", 165.58, 102], ["M9", 165.58, 104], ["M9", 165.58, 106],
  ["M9", 205.58, 92], ["M9", 205.58, 94], ["M9", 205.58, 96], ["M9", 205.58, 98], ["M9", 205.58, 100], ["M9", 205.58, 102], ["M9", 205.58, 104], ["M9", 205.58, 106],
  ["M9", 245.58, 92], ["M9", 245.58, 94], ["M9", 245.58, 96], ["M9", 245.58, 98], ["M9", 245.58, 100], ["M9", 245.58, 102], ["M9", 245.58, 104], ["M9", 245.58, 106],
  ["M9", 285.58, 92], ["M9", 285.58, 94], ["M9", 285.58, 96], ["M9", 285.58, 98], ["M9", 285.58, 100], ["M9", 285.58, 102], ["M9", 285.58, 104], ["M9", 285.58, 106],
  ["M9", 325.58, 92], ["M9", 325.58, 94], ["M9", 325.58, 96], ["M9", 325.58, 98], ["M9", 325.58, 100], ["M9", 325.58, 102], ["M9", 325.58, 104], ["M9", 325.58, 106],
  ["M9", 365.58, 92], ["M9", 365.58, 94], ["M9", 365.58, 96], ["M9", 365.58, 98], ["M9", 365.58, 100], ["M9", 365.58, 102], ["M9", 365.58, 104], ["M9", 365.58, 106],
  ["M9", 405.58, 92], ["M9", 405.58, 94], ["M9", 405.58, 96], ["M9", 405.58, 98], ["M9", 405.58, 100], ["M9", 405.58, 102], ["M9", 405.58, 104], ["M9", 405.58, 106],
  ["M9", 445.58, 92], ["M9", 445.58, 94], ["M9", 445.58, 96], ["M9", 445.58, 98], ["M9", 445.58, 100], ["M9", 445.58, 102], ["M9", 445.58, 104], ["M9", 445.58, 106],
  ["M9", 485.58, 92], ["M9", 485.58, 94], ["M9", 485.58, 96], ["M9", 485.58, 98], ["M9", 485.58, 100], ["M9", 485.58, 102], ["M9", 485.58, 104], ["M9", 485.58, 106],
  ["M9", 525.58, 92], ["M9", 525.58, 94], ["M9", 525.58, 96], ["M9", 525.58, 98], ["M9", 525.58, 100], ["M9", 525.58, 102], ["M9", 525.58, 104], ["M9", 525.58, 106],
  ["M9", 565.58, 92], ["M9", 565.58, 94], ["M9", 565.58, 96], ["M9", 565.58, 98], ["M9", 565.58, 100], ["M9", 565.58, 102], ["M9", 565.58, 104], ["M9", 565.58, 106],
  ["M9", 605.58, 92], ["M9", 605.58, 94], ["M9", 605.58, 96], ["M9", 605.58, 98], ["M9", 605.58, 100], ["M9", 605.58, 102], ["M9", 605.58, 104], ["M9", 605.58, 106],
  ["M9", 645.58, 92], ["M9", 645.58, 94], ["M9", 645.58, 96], ["M9", 645.58, 98], ["M9", 645.58, 100], ["M9", 645.58, 102], ["M9", 645.58, 104], ["M9", 645.58, 106],
  ["M9", 685.58, 92], ["M9", 685.58, 94], ["M9", 685.58, 96], ["M9", 685.58, 98], ["M9", 685.58, 100], ["M9", 685.58, 102], ["M9", 685.58, 104], ["M9", 685.58, 106],
  ["M9", 725.58, 92], ["M9", 725.58, 94], ["M9", 725.58, 96], ["M9", 725.58, 98], ["M9", 725.58, 100], ["M9", 725.58, 102], ["M9", 725.58, 104], ["M9", 725.58, 106],
  ["M9", 765.58, 92], ["M9", 765.58, 94], ["M9", 765.58, 96], ["M9", 765.58, 98], ["M9", 765.58, 100], ["M9", 765.58, 102], ["M9", 765.58, 104], ["M9", 765.58, 106],
  ["M9", 805.58, 92], ["M9", 805.58, 94], ["M9", 805.58, 96], ["M9", 805.58, 98], ["M9", 805.58, 100], ["M9", 805.58, 102], ["M9", 805.58, 104], ["M9", 805.58, 106],
  ["M9", 845.58, 92], ["M9", 845.58, 94], ["M9", 845.58, 96], ["M9", 845.58, 98], ["M9", 845.58, 100], ["M9", 845.58, 102], ["M9", 845.58, 104], ["M9", 845.58, 106],
  ["M9", 885.58, 92], ["M9", 885.58, 94], ["M9", 885.58, 96], ["M9", 885.58, 98], ["M9", 885.58, 100], ["M9", 885.58, 102], ["M9", 885.58, 104], ["M9", 885.58, 106],
  ["M9", 925.58, 92], ["M9", 925.58, 94], ["M9", 925.58, 96], ["M9", 925.58, 98], ["M9", 925.58, 100], ["M9", 925.58, 102], ["M9", 925.58, 104], ["M9", 925.58, 106],
  ["M9", 965.58, 92], ["M9", 965.58, 94], ["M9", 965.58, 96], ["M9", 965.58, 98], ["M9", 965.58, 100], ["M9", 965.58, 102], ["M9", 965.58, 104], ["M9", 965.58, 106],
  ["M9", 1005.58, 92], ["M9", 1005.58, 94], ["M9", 1005.58, 96], ["M9", 1005.58, 98], ["M9", 1005.58, 100], ["M9", 1005.58, 102], ["M9", 1005.58, 104], ["M9", 1005.58, 106],
  ["M9", 1045.58, 92], ["M9", 1045.58, 94], ["M9", 1045.58, 96], ["M9", 1045.58, 98], ["M9", 1045.58, 100], ["M9", 1045.58, 102], ["M9", 1045.58, 104], ["M9", 1045.58, 106],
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
