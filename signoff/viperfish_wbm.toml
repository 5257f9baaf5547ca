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

[[macro]]
name = "wbm_slice"
lef = "build/views/wbm_slice.lef"
gds = "build/wbm_slice/results/asap7/wbm_slice/base/6_final.gds"
lib = { slow = "build/views/wbm_slice_slow.lib", fast = "build/views/wbm_slice_fast.lib", typical = "build/views/wbm_slice_typical.lib" }
report = "build/signoff/wbm_slice/report.json"

[[macro]]
name = "wbm_engine"
lef = "build/views/wbm_engine.lef"
gds = "build/wbm_engine/results/asap7/wbm_engine/base/6_final.gds"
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
