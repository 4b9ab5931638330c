# Baboon-ADF top level
include = "signoff/baboon_adf.limits.toml"
design = "designs/baboon_adf.json"
patience = 4

[files]
synth = "build/baboon_adf/results/asap7/baboon_adf/base/1_2_yosys.v"
odb = "build/baboon_adf/results/asap7/baboon_adf/base/6_final.odb"
gds = "build/baboon_adf/results/asap7/baboon_adf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baboon_adf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baboon_adf.shift.sdc"]

[[macro]]
name = "adf_slice"
lef = "build/adf_slice/views/adf_slice.lef"
gds = "build/adf_slice/results/asap7/adf_slice/base/6_final.gds"
lib = { slow = "build/adf_slice/views/adf_slice_slow.lib", fast = "build/adf_slice/views/adf_slice_fast.lib", typical = "build/adf_slice/views/adf_slice_typ.lib" }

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
reason = "scan flops are swapped in and the top's chains are stitched after floorplan; the RTL ties the top's scan_out bits low"
