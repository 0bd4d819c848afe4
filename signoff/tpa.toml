include = "signoff/tpa.limits.toml"
design = "designs/tpa.json"

[files]
synth = "build/flow/results/asap7/tpa/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/tpa_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/tpa_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after placement"
