# ECO route

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
open_stage $::env(ECO_ROUTE_IN)
set_thread_count 12

# Free the nets that the last route left with a violation
set block [ord::get_db_block]
if {[info exists ::env(ECO_ROUTE_FREE)]} {
  foreach name [split $::env(ECO_ROUTE_FREE) \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the violation report is not in the block" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "tpa: eco route frees $name"
  }
}

# Route the freed nets
set route_options {}
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  lappend route_options -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$route_options
check_antennas -report_file $run_dir/reports/eco_antennas.txt
write_db $::env(ECO_ROUTE_OUT)
