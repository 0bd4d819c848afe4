include = ["signoff/tpa_dual.limits.toml", "signoff/tpa_dual_bumps.toml"]
design = "designs/tpa_dual.json"

# The layout's run and the block's views
# An early run on views of an unfinished block takes -D variant=... -D views=...
[vars]
variant = "base"
views = "build/flow/base/views"

[files]
synth = "build/tpa_dual/synth.v"
odb = "build/tpa_dual/$variant/final.odb"
gds = "build/tpa_dual/$variant/final.gds"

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
name = "ch*_smp_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ch*_coef_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ch*_s_axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "ch*_irq"
modes = ["scan_shift"]
output_ns = [0.0, 0.9]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The block has a setup and a hold view at each corner, and signoff takes one. Setup
# binds at SS and hold at FF, so SS and TT read the setup views and FF the hold view.
# Hold at SS and setup at FF on the paths out of the block are judged on their own
# views against flat timing by scripts/view_arcs.sh.
[[macro]]
name = "tpa"
lef = "$views/tpa.lef"
gds = "$views/tpa.gds"
lib = { slow = "$views/tpa_slow_setup.lib", typical = "$views/tpa_typical_setup.lib", fast = "$views/tpa_fast_hold.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/tpa_dual_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/tpa_dual_scan_shift.sdc"]

# Crossings
# The instances take the raw resets and synchronize them inside, each with its own
# tpa_reset_sync, which the block's view does not show.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
to = ["u_channel0.rst_n", "u_channel1.rst_n", "u_channel0.axi_aresetn", "u_channel1.axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets, synchronized in assertion and release by tpa_reset_sync inside each instance"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets of the top's own flops, synchronized by u_reset_core and u_reset_axi"

[[crossing]]
scheme = "static"
from = ["u_channel0.s_axi_bresp[0]", "u_channel0.s_axi_rresp[0]", "u_channel1.s_axi_bresp[0]", "u_channel1.s_axi_rresp[0]"]
reason = "bit 0 of each AXI response is a constant 0 in tpa, which answers only OKAY and SLVERR, so the block's view has no timing arc to it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after placement"
