# Parana-TPA dual top: limits from the specification

kind = "block"
kit = "asap7"
cells = 5000                   # ceiling: twice the planned 2,500 cells of the top's own

[limits]
ir_drop_pct = 2.0              # top share of the 3% per rail; each instance keeps 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: core, AXI (divided by two from clk), scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports: drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sample streams
[[timing.port]]
name = "ch*_smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Coefficient ports
[[timing.port]]
name = "ch*_coef_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AXI4-Lite and interrupts, against axi_clk
[[timing.port]]
name = "ch*_s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "ch*_irq"
modes = ["func"]
output_ns = [0.0, 0.9]
