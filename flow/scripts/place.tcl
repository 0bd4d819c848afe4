# Global placement

source [file join [file dirname [info script]] open.tcl]
open_stage $run_dir/2_floorplan.odb

# Place timing-driven
global_placement -timing_driven -density $place_density -pad_left 0 -pad_right 0
global_connect

# Stitch the scan chains by placement
source $flow_dir/scripts/scan_stitch.tcl

# Report placed timing
estimate_parasitics -placement
report_stage place
write_db $run_dir/3_place.odb
