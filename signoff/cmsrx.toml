include = "signoff/cmsrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cmsrx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cmsrx/base/6_final.odb"
gds = "build/flow/results/asap7/cmsrx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after global placement"
