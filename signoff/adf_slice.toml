# Baboon-ADF lookup slice
include = "signoff/adf_slice.limits.toml"
design = "designs/adf_slice.json"

# the database judged; CI judges the placed one with -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/adf_slice/results/asap7/adf_slice/base/1_2_yosys.v"
odb = "build/adf_slice/results/asap7/adf_slice/base/$stage.odb"
gds = "build/adf_slice/results/asap7/adf_slice/base/6_final.gds"

# port budgets from the top floorplan (the specification, section Slice port budgets)
[[timing.port]]
name = ["req_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.667]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[mode]]
name = "func"
sdc = ["constraints/adf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adf_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after floorplan; the RTL ties scan_out low"
