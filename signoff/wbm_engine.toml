include = "signoff/wbm_engine.limits.toml"
design = "designs/wbm_engine.json"

[files]
synth = "build/wbm_engine/results/asap7/wbm_engine/base/1_2_yosys.v"
odb = "build/wbm_engine/results/asap7/wbm_engine/base/6_final.odb"
gds = "build/wbm_engine/results/asap7/wbm_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbm_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbm_engine/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
