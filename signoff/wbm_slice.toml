include = "signoff/wbm_slice.limits.toml"
design = "designs/wbm_slice.json"

[files]
synth = "build/wbm_slice/results/asap7/wbm_slice/base/1_2_yosys.v"
odb = "build/wbm_slice/results/asap7/wbm_slice/eco/6_final.odb"
gds = "build/wbm_slice/results/asap7/wbm_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbm_slice/shift.sdc"]

# partition port budgets after the rebudget, against the worst slice placement
[[timing.port]]
name = "tcp*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "bw*"
modes = ["func"]
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.595]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.574]
output_ns = [0.0, 0.574]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "fl*"
modes = ["func"]
input_ns = [0.0, 0.569]
output_ns = [0.0, 0.569]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.684]
output_ns = [0.0, 0.684]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "evt*"
modes = ["func"]
output_ns = [0.0, 0.554]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.699]
output_ns = [0.0, 0.699]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.684]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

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

# the engine's and the top's memories, for the top-level bench that tests the slice where it stands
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

[[retimed]]
registers = ["u_ingress.read_index*", "u_stage.size_less*", "check_beat*"]
reason = "synthesis recodes the ingress read index, a count of 0 to 2, as a state machine, and merges single bits of the staged ring sizes and of the checked beat into equal registers"
