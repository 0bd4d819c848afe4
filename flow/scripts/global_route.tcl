# Global route

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set run_dir $::env(RUN_DIR)
source $flow_dir/settings.tcl
source $flow_dir/scripts/util.tcl
set stage_start [clock seconds]

# Route on eight threads
# The routers scale with threads where the rest of the flow does not, so routing
# alone goes above the flow's thread count.
set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Read the slow and fast corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $corner_vts {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
}
set ::clock_tree_built 1
open_stage $run_dir/6_cts.odb

# Worst slack and total negative slack of a check at one corner, in ps
proc corner_slack {delay corner} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return [list none 0] }
  return [list [format %.1f $worst] [format %.1f $total]]
}

# Reserve room for the detailed router
# The cells' pins crowd M2 and M3, and the trial route with a flat 25% left the
# detailed router 34,000 violations there while M6 and M7 stayed nearly empty. The
# lower layers keep more in reserve so that long wires go up. The reserved M7 tracks
# are already routing obstructions from the floorplan.
foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
global_route -verbose -allow_congestion -congestion_report_file $run_dir/reports/global_route_congestion.rpt

# Count overflow
set overflow 0
if {[file exists $run_dir/reports/global_route_congestion.rpt]} {
  set report [open $run_dir/reports/global_route_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $report]]]
  close $report
}
set figures [open $run_dir/figures.txt a]
puts $figures "global_route congested_gcells $overflow"
close $figures
puts "tpa: global_route congested_gcells $overflow"
if {$overflow > 0} {
  write_db $run_dir/7_global_route_failed.odb
  error "global route left $overflow congested gcells"
}

# Report timing before repair
estimate_parasitics -global_routing
set figures [open $run_dir/figures.txt a]
foreach {name delay corner} {setup_slow max slow hold_slow min slow hold_fast min fast} {
  lassign [corner_slack $delay $corner] wns tns
  foreach line [list "global_route_built ${name}_wns_ps $wns" "global_route_built ${name}_tns_ps $tns"] {
    puts "tpa: $line"
    puts $figures $line
  }
}
close $figures

# Repair with route parasitics
# Route parasitics read about 40 ps worse than the placement estimate, so setup and
# hold are repaired again and the changed nets rerouted.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
# Hold between the clocks as the top gives them
# At the top clk and axi_clk enter on separate ports, so their trees share no path,
# and the derates on the top's part and the pin skew that the top may leave come on
# top of this block's own crossing. Hold is repaired against 66 ps from clk to
# axi_clk and 48 ps back, derived in the specification, where the SDC holds 33 ps.
foreach {from to hold} {clk axi_clk 66 axi_clk clk 48} {
  set_clock_uncertainty -hold $hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $run_dir/reports/global_route_repair_congestion.rpt

# Count overflow after repair
if {[file exists $run_dir/reports/global_route_repair_congestion.rpt]} {
  set report [open $run_dir/reports/global_route_repair_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $report]]]
  close $report
  if {$overflow > 0} {
    write_db $run_dir/7_global_route_failed.odb
    error "the incremental route left $overflow congested gcells"
  }
}

# Report timing with route parasitics
estimate_parasitics -global_routing
set figures [open $run_dir/figures.txt a]
foreach {name delay corner} {setup_slow max slow hold_slow min slow hold_fast min fast} {
  lassign [corner_slack $delay $corner] wns tns
  foreach line [list "global_route ${name}_wns_ps $wns" "global_route ${name}_tns_ps $tns"] {
    puts "tpa: $line"
    puts $figures $line
  }
}
close $figures
report_stage global_route
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_db $run_dir/7_global_route.odb
