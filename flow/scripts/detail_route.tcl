# Detailed route

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
open_stage $run_dir/7_global_route.odb
if {![grt::have_routes]} {
  error "$run_dir/7_global_route.odb holds no global route"
}

# Route on twelve threads
# The router scales with threads where the rest of the flow does not, so routing
# alone goes above the flow's thread count.
set_thread_count 12

# Check antennas on the global route
# The kit's technology LEF has no antenna rules and the library no diode, so there
# is nothing to repair, and any violation found here stops the stage.
set violated [check_antennas -report_file $run_dir/reports/global_route_antennas.txt]
if {$violated > 0} {
  error "$violated nets break the antenna rules after global route"
}

# Route
set drc_report $run_dir/reports/detail_route_drc.rpt
# A trial can stop the router after a given iteration with DETAIL_ROUTE_END_ITER, to
# reach an extracted, checkable layout with its violations counted.
set route_options {}
if {[info exists ::env(DETAIL_ROUTE_END_ITER)] && $::env(DETAIL_ROUTE_END_ITER) ne ""} {
  lappend route_options -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)
  puts "tpa: detailed route stops after iteration $::env(DETAIL_ROUTE_END_ITER)"
}
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$route_options

# Count violations
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
}
check_antennas -report_file $run_dir/reports/detail_route_antennas.txt
set figures [open $run_dir/figures.txt a]
puts $figures "detail_route violations $violations"
puts $figures "detail_route runtime_s [expr {[clock seconds] - $stage_start}]"
close $figures
puts "tpa: detail_route violations $violations"
puts "tpa: detail_route runtime_s [expr {[clock seconds] - $stage_start}]"
write_db $run_dir/8_detail_route.odb
