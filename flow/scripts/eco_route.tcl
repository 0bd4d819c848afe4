# Detailed route after the ECO

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set run_dir $::env(RUN_DIR)
source $flow_dir/settings.tcl
source $flow_dir/scripts/util.tcl
set stage_start [clock seconds]
source $flow_dir/scripts/eco_util.tcl
set ::clock_tree_built 1
open_stage $run_dir/9_eco_placed.odb
if {![grt::have_routes]} {
  error "$run_dir/9_eco_placed.odb holds no global route"
}

# Route every net again
# A detailed route in a new session starts over from the guides, so this is a full
# route. It runs apart from the repair, whose parasitics would double its memory.
set_thread_count 12
set drc_report $run_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
}
check_antennas -report_file $run_dir/reports/eco_antennas.txt
write_db $run_dir/9_eco.odb

# Report the routed block
extract_and_report eco $run_dir/9_eco.odb
set figures [open $run_dir/figures.txt a]
puts $figures "eco_route violations $violations"
puts $figures "eco_route runtime_s [expr {[clock seconds] - $stage_start}]"
close $figures
puts "tpa: eco_route violations $violations"
report_stage eco_route
