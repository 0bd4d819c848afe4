# Parana-TPA block: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # size ceiling from the planned 50,000; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 1.0              # block share of the 3% per rail; the top keeps 2.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0  # specification estimate for IR analysis
macro_mw.fakeram7_256x32 = 2.0 # specification estimate for IR analysis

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

# Sample stream
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Coefficient port
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AXI4-Lite and interrupt, against axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.9]

# Throughput: cycles from the first captured pair to the last coefficient accepted
[[goal]]
figure = "bench_adapt_cycles"
max = 24000

# Outline frozen with the RTL: die 200.448 x 148.770 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29821
