include = "signoff/tpa.limits.toml"
design = "designs/tpa.json"

[files]
synth = "build/flow/orfs/results/asap7/tpa/base/1_2_yosys.v"
odb = "build/flow/base/final.odb"
gds = "build/flow/base/final.gds"

# Port budgets that the specification leaves to the design
# Scan ports get half a period of their chain's clock in function, and every port
# keeps a budget in shift, so that no path is left untimed in that mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "smp_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "coef_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "irq"
modes = ["scan_shift"]
output_ns = [0.0, 0.9]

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
