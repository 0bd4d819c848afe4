# Block constraints for the timing views

# Units are the kit's Liberty units: ps and fF.

# Clocks
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
# axi_clk is a clock of its own here. Each arc of the model counts from its own clock
# pin, so the division from clk plays no part, and a generated clock at its own port
# only draws a warning once the clocks are propagated.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_propagated_clock [all_clocks]

# On-chip variation, as in the block's sign-off constraints
# write_timing_model sets derates aside while it builds the model (OpenSTA's
# MakeTimingModel swaps them out of the constraints), so the model alone would be
# underated. flow/scripts/write_liberty.tcl therefore times every arc of the model
# again with these derates and writes those figures into the setup and hold views;
# it fails when these lines differ from tpa_func.sdc's.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical Liberty view only, so their delays carry 10%.
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Scan held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# No port drivers
# No port gets a driving cell, clk and axi_clk least of all. write_timing_model counts
# a driver's delay into the arcs of its port, and on a clock port into the insertion
# delay and so into every arc of the model. The top then adds its own driver again,
# which makes hold at the top look better than it is. Port budgets and loads are left
# out as well, since write_timing_model sets them aside.
