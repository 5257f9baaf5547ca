include = "signoff/wbm_engine.limits.toml"
design = "designs/wbm_engine.json"

[files]
synth = "build/wbm_engine/results/asap7/wbm_engine/base/1_2_yosys.v"
odb = "build/wbm_engine/results/asap7/wbm_engine/hold/6_final.odb"
gds = "build/wbm_engine/results/asap7/wbm_engine/hold/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbm_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbm_engine/shift.sdc"]

# port budgets after the rebudget, a group each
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
name = "tp_*"
modes = ["func"]
input_ns = [0.0, 0.684]
output_ns = [0.0, 0.684]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tev_*"
modes = ["func"]
input_ns = [0.0, 0.614]
output_ns = [0.0, 0.614]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.559]
output_ns = [0.0, 0.559]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ho_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.684]
output_ns = [0.0, 0.684]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.684]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.599]
output_ns = [0.0, 0.599]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "clk"
modes = ["func"]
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

# inputs wider than the state they set
[[allow]]
what = "unread_input"
names = ["lk*_req_window[1]", "lk*_req_window[2]", "lk*_req_window[3]", "lk*_req_window[4]", "lk*_req_window[5]", "lk*_req_window[6]", "lk*_req_window[7]",
         "tp_window[1]", "tp_window[2]", "tp_window[3]", "tp_window[4]", "tp_window[5]", "tp_window[6]", "tp_window[7]"]
reason = "the page map keeps only bit 0 of a slot's window, which tells its window from the one before"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
         "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the engine's only writable register is the 14-bit pool base"
