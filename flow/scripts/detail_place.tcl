# Detailed placement

source [file join [file dirname [info script]] open.tcl]
open_stage $run_dir/4_repair.odb

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_stage detail
write_db $run_dir/5_detail.odb

# Estimate congestion
# The database is saved first, so the guides of this trial route stay out of it.
global_route -verbose -allow_congestion -congestion_report_file $run_dir/congestion.rpt
set overflow 0
if {[file exists $run_dir/congestion.rpt]} {
  set report [open $run_dir/congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $report]]]
  close $report
}
set figures [open $run_dir/figures.txt a]
puts $figures "detail congested_gcells $overflow"
close $figures
puts "tpa: detail congested_gcells $overflow"
