# Dual top detailed route

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_stage $run_dir/5_global_route.odb
if {![grt::have_routes]} {
  error "$run_dir/5_global_route.odb holds no global route"
}

# Route on the router's own thread count
# Each thread holds its own worker, so the count also sets the router's memory.
set_thread_count $route_thread_count

# Check antennas on the global route
# The kit's technology LEF has no antenna rules and the library no diode, so any
# violation found here stops the stage.
set violated [check_antennas -report_file $run_dir/reports/global_route_antennas.txt]
if {$violated > 0} {
  error "$violated nets break the antenna rules after global route"
}

# Route
set drc_report $run_dir/reports/detail_route_drc.rpt
set route_options {}
if {[info exists ::env(DETAIL_ROUTE_END_ITER)] && $::env(DETAIL_ROUTE_END_ITER) ne ""} {
  lappend route_options -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)
  puts "tpa_dual: detailed route stops after iteration $::env(DETAIL_ROUTE_END_ITER)"
}
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$route_options

# Count violations
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
}
set figures [open $run_dir/figures.txt a]
puts $figures "detail_route violations $violations"
puts $figures "detail_route runtime_s [expr {[clock seconds] - $stage_start}]"
close $figures
puts "tpa_dual: detail_route violations $violations"
write_db $run_dir/6_routed.odb

# Balance the clocks on the extracted route
# The global route's estimate put the instance pins up to 60 ps from where the
# extracted route does, so the balance is made here, on a SPEF extracted in a
# session of its own, and the router in this session connects the new buffers.
set spef $run_dir/6_routed.spef
exec env EXTRACT_ODB=$run_dir/6_routed.odb EXTRACT_SPEF=$spef \
  openroad -no_init -exit $flow_dir/scripts/extract.tcl > $run_dir/logs/detail_route_extract.log 2>@1
read_spef $spef

# Start the incremental route before the buffers go in
# The global router reroutes only the nets changed after it starts. With the
# buffers put in first, two of their new nets got no guide and stayed open.
# Its grid is built again in this session, and the instances' master is taken as a
# core cell meanwhile, as in the global route. As a block it would close their
# whole outline, so that a net of the AXI bus of u_channel0 rerouted here after its
# driver is resized could only go round u_channel1.
close_side_edges
close_side_channels
set master [[ord::get_db] findMaster tpa]
$master setType CORE
global_route -start_incremental
$master setType BLOCK
set added [balance_routed_clocks]

# Size up drivers against slew on the extracted route
# The extracted capacitance of the top's long nets came out up to 1.4 times the
# global route's estimate, so the global-route stage's repair with a margin of 20%
# left nine pins over the limit when the AXI bus of u_channel0 went round
# u_channel1. They are
# sized up here on this stage's extraction, with a margin of 5% as in the block's
# ECO, and only the resized cells may move. The test controls are freed from case
# analysis, since signoff judges slew in every mode.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
set repaired [size_up_for_slew $max_slew_ps 5]
# A net whose largest driver still leaves a load over the margin is split halfway
lappend repaired {*}[split_for_slew $::slew_stuck_pins BUFx12_ASAP7_75t_L]
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach inst $repaired { $inst setPlacementStatus PLACED }
if {[llength $repaired] > 0} { detailed_placement }
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "tpa_dual: detail_route slew repair resized [llength $repaired] cells"

if {$added > 0 || [llength $repaired] > 0} {
  check_placement -verbose

  # Free the wires of the nets that the buffers cut and the repair changed
  # Their old wires still end at the drivers' inputs or at moved pins.
  set freed [dict create]
  foreach inst [$block getInsts] {
    if {![string match clock_delay_route_* [$inst getName]]} continue
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      dict set freed [$net getName] $net
    }
  }
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set freed [$net getName] $net
    }
  }
  dict for {name net} $freed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "tpa_dual: detail_route reroutes [dict size $freed] nets"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
  }
  puts "tpa_dual: detail_route violations after the balance $violations"
} else {
  global_route -end_incremental -allow_congestion
}
set figures [open $run_dir/figures.txt a]
puts $figures "detail_route balance_buffers $added"
puts $figures "detail_route slew_repaired_cells [llength $repaired]"
puts $figures "detail_route balanced_violations $violations"
puts $figures "detail_route balanced_runtime_s [expr {[clock seconds] - $stage_start}]"
close $figures
puts "tpa_dual: detail_route runtime_s [expr {[clock seconds] - $stage_start}]"
write_db $run_dir/6_detail_route.odb
