# Dual top global route

set stage_corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_stage $run_dir/4_cts.odb

# Reserve a quarter of each layer for the detailed router, but none of M7
# The instances and every M7 track over them but the reserved ones are already
# routing blockages from the floorplan. Over an instance each gcell keeps two or
# three reserved M7 tracks, and with a quarter of those held back the global router
# sent clk's register root wire round u_channel0 instead of beside the instance
# pins' clock wire.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0

# Keep M7 off the instances' side edges
close_side_edges

# Limit the overflow rounds
# The sample-port pin gcells stay over capacity whatever the router does, so the
# loop would run all its 50 default rounds. Past the sixth they moved the AXI bus of
# u_channel0 off the reserved M7 tracks and round u_channel1, which is why they
# were once capped at eight; the bus is now routed again alone at the end of the
# stage, with the side channels closed, so its first route no longer decides where
# it runs. On the block's setup and hold views eight rounds left 185 gcells over
# u_channel0 on one net, the scan-enable tree from the south port buffer to both
# side channels and the gap: over an instance the blockages leave no horizontal
# capacity on M2 to M6, and its Steiner tree started with horizontal branches
# across it. Thirty rounds route it round the instance. The stage stops below on
# any overflow that is left away from the sample-port pins.
set congestion_iterations 30

# Route
# The global router blocks a hard macro's whole outline on every layer where its
# LEF has any obstruction, which would close the reserved M7 tracks. The instances'
# master is taken as a core cell while the router builds its grid, so that it reads
# each obstruction shape, and the blockages from the floorplan keep it off the rest
# of M7.
pin_access
set master [[ord::get_db] findMaster tpa]
$master setType CORE
global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $run_dir/reports/global_route_congestion.rpt
$master setType BLOCK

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
puts "tpa_dual: global_route congested_gcells $overflow"
# Let the detailed router take the instances' pin gcells
# The gcells at the instances' west edges hold up to four pins of the sample port
# each with no horizontal capacity left by the blockages, so they stay over by a
# few tracks. The pins sit on tracks of their own, so the detailed router is left to
# reach them, and any other overflow stops the stage.
proc pin_gcells {report_file} {
  if {![file exists $report_file]} { return 0 }
  set count 0
  set report [open $report_file]
  foreach {-> srcs} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $report]] {
    if {[regexp {^(net:channel[01]_smp_[a-z]+(\\\[[0-9]+\\\])? ?)+$} $srcs]} { incr count }
  }
  close $report
  return $count
}
set pin_gcells [pin_gcells $run_dir/reports/global_route_congestion.rpt]
puts "tpa_dual: $pin_gcells of $overflow congested gcells at the instances' sample ports"
if {$overflow > $pin_gcells} {
  write_db $run_dir/5_global_route_failed.odb
  error "global route left [expr {$overflow - $pin_gcells}] congested gcells away from the sample ports"
}

# Hold the AXI bus of u_channel0 through the repairs
# Its nets are routed again across u_channel1 at the end of the stage, and a repeater
# put in now could only stand beside the instance. Their drivers are sized on the
# extracted route after detailed routing.
set axi_nets [axi_crossing_nets]
foreach net $axi_nets { $net setDoNotTouch 1 }

# Repair on the routes
# Routes that cross an instance take its reserved M7 tracks or go round it, and
# both differ from the placement's estimate, so timing is repaired again on route
# parasitics and the changed nets rerouted.
estimate_parasitics -global_routing
report_stage global_route_first
# Slew is repaired with a margin of 20%, since the routes across an instance run
# up to 165 um of M7, where the extracted load came out above this estimate.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $run_dir/reports/global_route_repair_congestion.rpt
set overflow 0
if {[file exists $run_dir/reports/global_route_repair_congestion.rpt]} {
  set report [open $run_dir/reports/global_route_repair_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $report]]]
  close $report
}
set pin_gcells [pin_gcells $run_dir/reports/global_route_repair_congestion.rpt]
set figures [open $run_dir/figures.txt a]
puts $figures "global_route repaired_congested_gcells $overflow"
puts $figures "global_route repaired_pin_gcells $pin_gcells"
close $figures
puts "tpa_dual: $pin_gcells of $overflow congested gcells at the sample ports after repair"
if {$overflow > $pin_gcells} {
  write_db $run_dir/5_global_route_failed.odb
  error "the incremental route left [expr {$overflow - $pin_gcells}] congested gcells away from the sample ports"
}
check_placement -verbose

# Report timing with route parasitics
estimate_parasitics -global_routing
report_stage global_route

# Route the AXI bus of u_channel0 again, alone, across u_channel1
# The first route sent the nets near the west channel round u_channel1 (see
# close_side_channels). Only these nets are routed here, and with the side channels
# closed the reserved M7 tracks are their only way north. Every other net keeps its
# guides. The figures above were taken on the first routes, which are longer.
foreach net $axi_nets { $net setDoNotTouch 0 }
set axi_nets [axi_crossing_nets]
if {[llength $axi_nets] == 0} { error "found no net of the AXI bus of u_channel0 across u_channel1" }
close_side_channels
foreach net $axi_nets { grt::add_net_to_route $net }
$master setType CORE
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $run_dir/reports/global_route_axi_congestion.rpt
$master setType BLOCK

# Count the congested gcells that hold a net of the bus
# The report lists the sample-port pin gcells too, where none of these nets runs.
set overflow 0
if {[file exists $run_dir/reports/global_route_axi_congestion.rpt]} {
  set names [lmap net $axi_nets {$net getName}]
  set report [open $run_dir/reports/global_route_axi_congestion.rpt]
  foreach {-> srcs} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $report]] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $srcs] {
      if {$name in $names} {
        incr overflow
        break
      }
    }
  }
  close $report
}
set figures [open $run_dir/figures.txt a]
puts $figures "global_route axi_nets [llength $axi_nets]"
puts $figures "global_route axi_congested_gcells $overflow"
close $figures
puts "tpa_dual: [llength $axi_nets] nets of the AXI bus of u_channel0 routed across u_channel1, $overflow congested gcells"
if {$overflow > 0} {
  write_db $run_dir/5_global_route_failed.odb
  error "the AXI bus of u_channel0 left $overflow congested gcells on the reserved M7 tracks"
}
write_db $run_dir/5_global_route.odb
