# Baboon-ADF lookup slice
include = "signoff/adf_slice.limits.toml"
design = "designs/adf_slice.json"

[files]
synth = "build/adf_slice/results/asap7/adf_slice/base/1_2_yosys.v"
odb = "build/adf_slice/results/asap7/adf_slice/base/6_final.odb"
gds = "build/adf_slice/results/asap7/adf_slice/base/6_final.gds"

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
