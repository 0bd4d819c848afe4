# ECO route

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
open_stage $::env(ECO_ROUTE_IN)
set_thread_count 12

# Route the freed nets
set route_options {}
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  lappend route_options -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$route_options
check_antennas -report_file $run_dir/reports/eco_antennas.txt
write_db $::env(ECO_ROUTE_OUT)
