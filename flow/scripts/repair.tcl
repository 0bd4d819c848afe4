# Timing repair

source [file join [file dirname [info script]] open.tcl]
open_stage $run_dir/3_place.odb
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# The resizer leaves a net under case analysis alone, so scan_en is freed while the
# design rules are repaired, to have its tree buffered like any other net.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup
repair_timing -setup -repair_tns 100

# Connect the new buffers' supplies
global_connect

# Report repaired timing
estimate_parasitics -placement
report_stage repair
write_db $run_dir/4_repair.odb
